kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.6

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.36

# outline at 56% utilization, from the routed tile at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 9220
