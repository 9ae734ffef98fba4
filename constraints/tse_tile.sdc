# times in ps, capacitance in fF

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core_clk. A speed grade's own SDC sets the functional period and the edge budget and then sources this file.
set func_period 909
set edge_budget 455
if {[info exists ::tse_grade]} {
  set func_period [dict get $::tse_grade core_period]
  set edge_budget [dict get $::tse_grade edge_budget]
}
if {$mode eq "shift"} {
  set period 10000
} else {
  set period $func_period
}
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memory views are typical only, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# scan control
if {$mode eq "func"} {
  # functional operation holds scan shift and scan mode off, so the scan inputs select no path
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # shift holds both on: every flip-flop loads its scan input and scan_out passes its AND gate
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# port electrical
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {![info exists ::env(TSE_TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports clk] $inputs]
}
set_load 10 $outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# tile boundary registers
set edge_inputs [get_ports {rst_n iss_* wgt_data[*] wr_* drn_req bist_start}]
set edge_outputs [get_ports {drn_valid drn_data[*] bist_done bist_fail[*]}]
set_input_delay {*}$outside -max $edge_budget $edge_inputs
# Hold at the edge inputs is the top's to carry, on a model that reads it within 1.2 ps of flat timing. The budget is
# the earliest arrival that the top presents at FF, less the clock pin's error band (plan, hold repair margin).
# The placement estimate reads these paths pessimistic, so the flow gives back all but 4 ps of its hold margin on them.
set input_hold -4
if {$mode eq "flow" && [info exists ::env(HOLD_SLACK_MARGIN)]} {
  set input_hold [expr {$input_hold + $::env(HOLD_SLACK_MARGIN) - 4}]
}
set_input_delay {*}$outside -min $input_hold $edge_inputs
set_output_delay {*}$outside -max $edge_budget $edge_outputs
set_output_delay {*}$outside -min 0 $edge_outputs

# scan ports
set test_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $test_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
if {$mode eq "flow"} {
  # the flow leaves both free and times them as test ports, so that repair also sees the shift paths
  set_input_delay {*}$outside -max $test_budget [get_ports {scan_en scan_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]
}
