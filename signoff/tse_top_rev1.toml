include = ["signoff/tse_top.limits.toml", "signoff/tse_top.common.toml"]
design = "$rev1_design"

[vars]
tile_views = "build/tse_tile/views"
tile_lef = "build/tse_top/tile/tse_tile.lef"
rev1_design = "build/rev1/tse_top.json"
base_odb = "build/tse_top/results/6_final.odb"
rev1_odb = "build/tse_top_rev1/results/6_final.odb"
rev1_synth = "build/tse_top_rev1/results/1_synth.v"
rev1_gds = "build/tse_top_rev1/results/6_final.gds"

[files]
synth = "$rev1_synth"
odb = "$rev1_odb"
gds = "$rev1_gds"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
