set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clock periods and the bound on crossings and asynchronous inputs. A speed grade's own SDC sets its core period and
# bound and then sources this file.
set func_core_period 909
set max_delay 900
if {[info exists ::tse_grade]} {
  set func_core_period [dict get $::tse_grade core_period]
  set max_delay [dict get $::tse_grade max_delay]
}
if {$mode eq "shift"} {
  set core_period 10000
  set axis_period 10000
  set tck_period 10000
} else {
  set core_period $func_core_period
  set axis_period 1250
  set tck_period 20000
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axis_clk -period $axis_period [get_ports axis_clk]
create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so they take twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# scan control
if {$mode ne "flow"} {
  # sign-off holds scan_en and scan_mode by mode; the flow leaves them free so that shift paths also get hold repair
  set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en scan_mode}]
}

# boundary cells
# write_timing_model would count the driving cell into every arc of the hand-off model
if {![info exists ::env(TSE_TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
if {$mode eq "flow"} {
  # the tile's timing model gives its input pins no transition limit, so without this the flow left tile inputs at
  # up to 0.67 ns (run 15)
  set_max_transition 320 [current_design]
}

source /opt/signoff/sdc.tcl

# stream interface, budgeted in functional operation only
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid s_axis_tready}]
if {$mode ne "shift"} {
  set stream_clock [at_mean_arrival axis_clk]
  set_input_delay {*}$stream_clock -max 550 $stream_inputs
  set_input_delay {*}$stream_clock -min 0 $stream_inputs
  set_output_delay {*}$stream_clock -max 500 $stream_outputs
  set_output_delay {*}$stream_clock -min 0 $stream_outputs
} else {
  # in shift the stream ports carry no test data, so they are bounded like asynchronous inputs
  set_max_delay $max_delay -ignore_clock_latency -from $stream_inputs
  # and the stream outputs like asynchronous outputs
  set_max_delay $max_delay -ignore_clock_latency -to $stream_outputs
}

# test access port
set tck_clock [at_mean_arrival jtag_tck]
set tck_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$tck_clock -max $tck_budget [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tck_clock -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tck_clock -max $tck_budget [get_ports jtag_tdo]
set_output_delay {*}$tck_clock -min 0 [get_ports jtag_tdo]

# scan chains, budgeted in shift only; chains 0 to 5 shift on the core clock, 6 on the stream clock, 7 on TCK
if {$mode ne "func"} {
  foreach {clock period chains} [list core_clk $core_period {0 1 2 3 4 5} axis_clk $axis_period 6 jtag_tck $tck_period 7] {
    set chain_clock [at_mean_arrival $clock]
    set scan_budget [expr {0.4 * $period}]
    foreach chain $chains {
      set_input_delay {*}$chain_clock -max $scan_budget [get_ports "scan_in\[$chain\]"]
      set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
      set_output_delay {*}$chain_clock -max $scan_budget [get_ports "scan_out\[$chain\]"]
      set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
    }
  }
} else {
  # in functional operation the scan inputs select nothing, so they are bounded like asynchronous inputs; scan_mode
  # holds every scan_out at 0
  set_max_delay $max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}]
}

# resets
set reset_ports [get_ports {core_rst_n axis_rst_n jtag_trst_n}]
# each reset port is asynchronous and meets reset synchronizers, so its delay is bounded below a core period
# instead of timed against a clock. jtag_trst_n also clears the TAP's own registers directly, and rises with
# jtag_tms at 1, which holds them in Test-Logic-Reset at whichever edge of jtag_tck sees the release.
set_max_delay $max_delay -ignore_clock_latency -from $reset_ports
# the synchronizers and the TAP absorb a reset edge at any time, so no hold or removal check applies
set_false_path -hold -from $reset_ports

# stream and core crossings
# the input FIFO's write pointer and the BIST hold acknowledge cross through tse_sync, and FIFO words are read only
# after their pointer has crossed, so only the skew between bits matters
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks axis_clk] -to [get_clocks core_clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks axis_clk] -to [get_clocks core_clk]
# the output FIFO's write pointer and words, the input FIFO's read pointer and ready level and the BIST hold
# request cross the same way
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks axis_clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axis_clk]

# test and core crossings
# the BIST start level crosses into the core through tse_sync
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks core_clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks core_clk]
# BIST status crosses through tse_sync, and the fail flags are captured only once done has crossed
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_tck]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_tck]
