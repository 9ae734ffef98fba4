# usage: CLOCK_DB=ODB CLOCK_SPEF=SPEF CLOCK_NET=NET CLOCK_CORNER=slow|fast TILE_VIEWS=DIR PROJECT_SDC=SDC \
#          openroad -exit clock_report.tcl
#   capacitance of one clock net and the clock arrival at each of its sinks, func mode, one corner a session
source [file dirname [info script]]/read_views.tcl
read_top_views $::env(CLOCK_CORNER) $::env(TILE_VIEWS) $::env(CLOCK_DB)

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
