# The 1.2 GHz grade of the tile (Killyleagh-TSE design plan, section "The 1.2 GHz grade"): its own limits, a full copy
# of the 1.1 GHz part's with the grade's core period and SRAM power, over the grade's tree and build folder
include = ["signoff/tse_tile_1200.limits.toml", "signoff/tse_tile.common.toml"]
design = "$grade_design"

[vars]
grade_design = "build/grade1200/tse_tile_1200.json"
tile_odb = "build/tse_tile_1200/results/6_final.odb"

[files]
synth = "build/tse_tile_1200/results/1_synth.v"
odb = "$tile_odb"
gds = "build/tse_tile_1200/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tse_tile_1200.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tse_tile_1200.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# tile port budgets: every port is a register at the tile edge and the top side is one wire hop between two flops,
# so each side gets half the core period, 416 ps of the grade's 833 (Killyleagh-TSE design plan, section Budgets)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
