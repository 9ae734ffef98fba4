# usage: SLACK_DB=ODB SLACK_CORNER=slow|fast SLACK_POINTS=FILE TILE_VIEWS=DIR [SLACK_MODE=func|shift SLACK_PIN=D|SI]
#          openroad -exit patch_slack.tcl
#   worst setup (slow) or hold (fast) slack at one pin of each instance that FILE names, on placement estimates,
#   so that a patch is compared with its base before it is routed
source [file dirname [info script]]/read_views.tcl
set check [dict get {slow max fast min} $::env(SLACK_CORNER)]
read_top_views $::env(SLACK_CORNER) $::env(TILE_VIEWS) $::env(SLACK_DB)

set project [file normalize [file dirname [info script]]/../..]
set ::env(SIGNOFF_MODE) [expr {[info exists ::env(SLACK_MODE)] ? $::env(SLACK_MODE) : "func"}]
set pin_name [expr {[info exists ::env(SLACK_PIN)] ? $::env(SLACK_PIN) : "D"}]
set ::clock_tree_built 1
read_sdc $project/constraints/tse_top.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SLACK_SPEF)]} {
  read_spef $::env(SLACK_SPEF)
} else {
  source $project/flow/tse_top/layer_rc.tcl
  set_wire_rc -signal -layer M3
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# the worst path through each used spare's output, on the routed wires
if {[info exists ::env(SLACK_THROUGH)]} {
  foreach name [used_spares $::env(SLACK_THROUGH)] {
    set output [get_pins -quiet -filter "direction == output" $name/*]
    set path [find_timing_paths -through $output -path_delay $check]
    puts [format "through %s %.1f %s %s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  exit
}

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
