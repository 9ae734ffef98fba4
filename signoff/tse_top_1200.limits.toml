kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.8

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["axis_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["jtag_tck"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["jtag_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 4.36
macro_mw.fakeram_256x128 = 7.64

[[goal]]
figure = "pixel_cycles_at_8_rows"
value = "bench_pixel_cycles * bench_mac_rows / 8"
max = 302

# outline of four tiles at 56% utilization around a spine that holds the upright 84 um weight macros, at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 59600
