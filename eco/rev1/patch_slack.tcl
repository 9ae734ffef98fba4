# usage: SLACK_DB=ODB SLACK_CORNER=slow|fast SLACK_POINTS=FILE TILE_VIEWS=DIR [SLACK_MODE=func|shift SLACK_PIN=D|SI]
#          openroad -exit patch_slack.tcl
#   worst setup (slow) or hold (fast) slack at one pin of each instance that FILE names, on placement estimates,
#   so that a patch is compared with its base before it is routed
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS fast FF} $::env(SLACK_CORNER)]
set tile_tag [dict get {slow ss fast ff} $::env(SLACK_CORNER)]
set check [dict get {slow max fast min} $::env(SLACK_CORNER)]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(TILE_VIEWS)/tse_tile_${tile_tag}.lib
read_db $::env(SLACK_DB)

set project [file normalize [file dirname [info script]]/../..]
set ::env(SIGNOFF_MODE) [expr {[info exists ::env(SLACK_MODE)] ? $::env(SLACK_MODE) : "func"}]
set pin_name [expr {[info exists ::env(SLACK_PIN)] ? $::env(SLACK_PIN) : "D"}]
set ::clock_tree_built 1
read_sdc $project/constraints/tse_top.sdc
set_propagated_clock [all_clocks]
source $project/flow/tse_top/layer_rc.tcl
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set points [open $::env(SLACK_POINTS)]
foreach name [split [string trim [read $points]] "\n"] {
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} [string map {\\ {}} $name]]/$pin_name"]
  if {$pin eq ""} {
    puts "slack $name missing"
    continue
  }
  set path [find_timing_paths -to $pin -path_delay $check]
  puts [format "slack %s %.1f %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
close $points
