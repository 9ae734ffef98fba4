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

[frozen]
start = "$base_odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]
except = ["spare_9_flop_1", "spare_10_flop_0", "spare_10_flop_1", "spare_10_flop_2", "spare_10_flop_3",
          "spare_11_flop_0", "spare_11_flop_2", "spare_11_flop_3"]
reason = "a metal-only change of release 1.2's routed top: every cell stays where it was placed, fill too, and only the metal and via layers that the routed change uses may differ. The eight spare flip-flops that hold revision 1's new registers (the ECO's registers.tsv) leave their tie for a leaf of the register clock tree, so they join its sinks; the tree's cells and places stay as they were"
