source $::env(TOP_FLOW)/clock_taps.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sram clock taps
set placed {}
foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram_256x*"] {
  lappend placed [top_clock_tap $sram $::env(TOP_SRAM_CLOCK_LEAD) slow BUFx12_ASAP7_75t_L $::env(TOP_CLOCK_TAP_DELAY)]
}

# the taps again, twice, with each buffer's measured delay
foreach round {1 2} {
  estimate_parasitics -placement
  set adjusted {}
  foreach tap $placed {
    lappend adjusted [top_clock_tap_adjust $tap slow]
  }
  set placed $adjusted
}

# tile clocks from an H at the spine's centre, ahead of the registers that they talk to by the tile's own insertion
# delay
set tile_latency [top_tile_latency $::env(TILE_VIEWS)/tse_tile_ss.lib]
utl::info FLW 921 [format "tile insertion delay from its slow view: %.1f ps" $tile_latency]
set tiles [get_cells -hierarchical -filter "ref_name == tse_tile"]
lassign [top_clock_htree $tiles $tile_latency slow $::env(TOP_CLOCK_HTREE_BUFFER) $::env(TOP_CLOCK_HTREE_SPAN) \
  $::env(TOP_CLOCK_HTREE_FEED_REPEATER)] tile_legs tile_target
set tile_views [list slow $tile_latency fast [top_tile_latency $::env(TILE_VIEWS)/tse_tile_ff.lib]]
top_clock_htree_trim $tile_legs $tile_views $::env(TOP_CLOCK_HTREE_TOLERANCE) $::env(TOP_CLOCK_TRIM_BUFFERS) \
  $::env(TOP_CLOCK_HTREE_SIZES)

# sram taps again at both corners
# the trim's delays ahead of the register tree scale differently from a tap's wire, and a trunk net chosen at SS
# alone missed by up to 16 ps in run 21, so each tap's net, master and repeaters are chosen again at both corners
set leads [list slow $::env(TOP_SRAM_CLOCK_LEAD) fast $::env(TOP_SRAM_CLOCK_LEAD_FAST)]
set placed [lmap tap $placed {
  top_clock_tap_refine $tap $leads $::env(TOP_SRAM_CLOCK_TAP_MASTERS) $::env(TOP_SRAM_CLOCK_TAP_TOLERANCE)
}]

estimate_parasitics -placement
foreach tap $placed {
  set macro [lindex $tap 0]
  foreach {corner lead} $leads {
    lassign [clock_tap_registers_near $macro {*}[lindex $tap 6] $corner] mean
    utl::info FLW 923 [format "clock tap: %s at %s clocked at %.1f ps, target %.1f ps" [get_full_name $macro] $corner \
      [clock_tap_arrival [clock_tap_pin $macro clk] $corner] [expr {$mean - $lead}]]
  }
}
foreach {corner view} {slow ss fast ff} {
  set latency [top_tile_latency $::env(TILE_VIEWS)/tse_tile_$view.lib]
  foreach leg $tile_legs {
    lassign $leg tile iterm location
    lassign [clock_tap_registers_near $tile {*}$location $corner] mean
    utl::info FLW 926 [format "tile clock: %s at %s clocked at %.1f ps, target %.1f ps (registers %.1f, tile %.1f)" \
      [get_full_name $tile] $corner [clock_tap_arrival [clock_tap_pin $tile clk] $corner] [expr {$mean - $latency}] \
      $mean $latency]
  }
}

# the top's own chains, stitched by location before the tree existed, ordered again along the built tree, so that
# consecutive flip-flops share a clock branch (design review R34); chains 0 to 3 run through the tiles and keep
# their order
source [file dirname $::env(TOP_FLOW)]/common/scan.tcl
scan_reorder {4 scan_in[4] core_clk 5 scan_in[5] core_clk 6 scan_in[6] axis_clk 7 scan_in[7] jtag_tck} \
  {*/meta* *_sync/stage?\[0?\]*}

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -corner $corner
}

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# hold buffers come without supply connections
global_connect
