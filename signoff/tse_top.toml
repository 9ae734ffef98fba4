include = ["signoff/tse_top.limits.toml", "signoff/tse_top.common.toml"]
design = "designs/tse_top.json"

[vars]
top_sdc = "constraints/tse_top.sdc"
tile_views = "build/tse_tile/views"
top_odb = "build/tse_top/results/6_final.odb"
top_synth = "build/tse_top/results/1_synth.v"
top_gds = "build/tse_top/results/6_final.gds"
tile_lef = "build/tse_top/tile/tse_tile.lef"

[files]
synth = "$top_synth"
odb = "$top_odb"
gds = "$top_gds"
