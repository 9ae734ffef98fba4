# The 1.2 GHz grade of the top (Killyleagh-TSE design plan, section "The 1.2 GHz grade"): its own limits, a full copy
# of the 1.1 GHz part's with the grade's core period, crossing bound and SRAM power, over the grade's tree, build
# folder and tile
include = ["signoff/tse_top_1200.limits.toml", "signoff/tse_top.common.toml"]
design = "$grade_design"

[vars]
grade_design = "build/grade1200/tse_top_1200.json"
top_sdc = "constraints/tse_top_1200.sdc"
tile_views = "build/tse_tile_1200/views"
top_odb = "build/tse_top_1200/results/6_final.odb"
top_synth = "build/tse_top_1200/results/1_synth.v"
top_gds = "build/tse_top_1200/results/6_final.gds"
tile_lef = "build/tse_top_1200/tile/tse_tile.lef"

[files]
synth = "$top_synth"
odb = "$top_odb"
gds = "$top_gds"
