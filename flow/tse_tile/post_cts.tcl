set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/clock_tap.tcl

# sram clock taps
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
  clock_tap_macro $sram $::env(TILE_SRAM_CLOCK_LEAD) slow BUFx12_ASAP7_75t_L
}

# the chains, stitched by location before the tree existed, ordered again along the built tree, so that
# consecutive flip-flops share a clock branch (design review R34)
source $flow_dir/common/scan.tcl
scan_reorder {0 scan_in[0] clk 1 scan_in[1] clk 2 scan_in[2] clk 3 scan_in[3] clk}

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(TILE_SDC)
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
