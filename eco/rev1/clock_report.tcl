# usage: CLOCK_DB=ODB CLOCK_SPEF=SPEF CLOCK_NET=NET CLOCK_CORNER=slow|fast TILE_VIEWS=DIR PROJECT_SDC=SDC \
#          openroad -exit clock_report.tcl
#   capacitance of one clock net and the clock arrival at each of its sinks, func mode, one corner a session
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS fast FF} $::env(CLOCK_CORNER)]
set tile_tag [dict get {slow ss fast ff} $::env(CLOCK_CORNER)]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(TILE_VIEWS)/tse_tile_${tile_tag}.lib
read_db $::env(CLOCK_DB)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

report_worst_slack -max
set net $::env(CLOCK_NET)
report_net -digits 3 $net
foreach pin [get_pins -of_objects [get_nets $net]] {
  if {[get_property $pin direction] eq "input"} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    puts [format "arrival %s %.2f" [get_full_name $pin] [sta::time_sta_ui [$path arrival]]]
  }
}
