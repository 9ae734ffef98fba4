include = ["signoff/tse_tile.limits.toml", "signoff/tse_tile.common.toml"]
design = "designs/tse_tile.json"

[vars]
tile_odb = "build/tse_tile/results/6_final.odb"

[files]
synth = "build/tse_tile/results/1_synth.v"
odb = "$tile_odb"
gds = "build/tse_tile/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tse_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tse_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# tile port budgets: every port is a register at the tile edge and the top side is one wire hop between two flops,
# so each side gets half the core period (Killyleagh-TSE design plan, section Budgets)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
