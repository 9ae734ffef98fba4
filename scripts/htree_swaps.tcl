# The tile clock pins' error against their targets on a routed top with extracted wires, as built and after the
# changes to the H that the plan's clocking section lists: the feed repeater's master swapped, then buffers put in
# one by one ahead of the register tree, each ahead of the last. The changes stay in this session; the database is not written.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(TOP_FLOW)/clock_taps.tcl

set block [ord::get_db_block]
set tiles [get_cells -hierarchical -filter "ref_name == tse_tile"]
set latency [dict create slow [top_tile_latency $::env(TILE_VIEWS)/tse_tile_ss.lib] \
  fast [top_tile_latency $::env(TILE_VIEWS)/tse_tile_ff.lib]]

# each tile pin's arrival less its target, the registers that it talks to measured again each time
proc htree_errors {label} {
  global tiles latency
  set line [format "%-60s" $label]
  foreach corner {slow fast} {
    set sum 0
    foreach tile $tiles {
      lassign [[sta::sta_to_db_pin [clock_tap_pin $tile clk]] getAvgXY] found x y
      lassign [clock_tap_registers_near $tile $x $y $corner] mean
      set error [expr {[clock_tap_arrival [clock_tap_pin $tile clk] $corner] - $mean + [dict get $latency $corner]}]
      set sum [expr {$sum + $error}]
      append line [format " %+6.1f" $error]
    }
    append line [format "  mean %s %+.1f ps |" $corner [expr {$sum / [llength $tiles]}]]
  }
  puts $line
}

htree_errors "as routed"
set repeater [$block findInst clk_tiles_feed_repeater_0]
$repeater swapMaster [[ord::get_db] findMaster $::env(HTREE_REPEATER)]
htree_errors "feed repeater $::env(HTREE_REPEATER)"

# delays ahead of the register tree: every load of the clock port but the H's feed
set port_net [[$block findBTerm core_clk] getNet]
set take {}
foreach iterm [$port_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[$iterm getIoType] eq "INPUT" && $name ne "clk_tiles_feed"} {
    lappend take $name
  }
}
set port [top_clock_tap_source $port_net]
set index 0
foreach master $::env(HTREE_REGISTER_DELAYS) {
  top_clock_delay htree_swaps_delay_$index $master $port_net $port $take
  set take [list htree_swaps_delay_$index]
  htree_errors "and [expr {$index + 1}] more ahead of the registers, the last $master"
  incr index
}
