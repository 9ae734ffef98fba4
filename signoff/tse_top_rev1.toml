include = ["signoff/tse_top.limits.toml", "signoff/tse_top.common.toml"]
design = "$rev1_design"

[vars]
top_sdc = "constraints/tse_top.sdc"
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

# the layers and names come from eco/rev1/frozen_table.py on the kit's layers, the ECO's register list and the routing
# stage's wire check; make rev1-checks compares them with the change as built. Every metal and via layer is compared
# wire by wire and via by via, so the nets that the change routed are named in except beside the spare flip-flops
# that joined the clock tree.
[frozen]
start = "$base_odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
except = [
  "spare_9_flop_1",
  "spare_10_flop_0",
  "spare_10_flop_1",
  "spare_10_flop_2",
  "spare_10_flop_3",
  "spare_11_flop_0",
  "spare_11_flop_2",
  "spare_11_flop_3",
  "eco_*",
  "clknet_leaf_145_core_clk_regs",
  "clknet_leaf_168_core_clk_regs",
  "clknet_leaf_174_core_clk_regs",
  "clknet_leaf_48_core_clk_regs",
  "net5463",
  "net5499",
  "net5500",
  "net5504",
  "net5505",
  "net6278",
  "spare_10_aoi_tie_net",
  "spare_10_flop_tie_net",
  "spare_10_inverter_tie_net",
  "spare_10_nand_tie_net",
  "spare_10_nor_tie_net",
  "spare_10_oai_tie_net",
  "spare_11_aoi_tie_net",
  "spare_11_flop_tie_net",
  "spare_11_inverter_tie_net",
  "spare_11_nand_tie_net",
  "spare_11_nor_tie_net",
  "spare_8_xor_tie_net",
  "spare_9_aoi_tie_net",
  "spare_9_flop_tie_net",
  "spare_9_inverter_tie_net",
  "spare_9_nand_tie_net",
  "status_beat\\[89\\]",
  "u_out_bank/_0004_",
  "u_out_bank/_0052_",
  "u_out_bank/_0505_",
  "u_out_bank/_0634_",
  "u_out_bank/_0635_",
  "u_out_bank/_0916_",
  "u_out_bank/_0965_",
  "u_out_bank/_1079_",
  "u_out_bank/net4091",
  "u_out_bank/net5540",
  "u_pkt_decode/_0033_",
  "u_requant/_00099_",
  "u_requant/_00283_",
  "u_sequencer/_00661_",
  "u_sequencer/_00939_",
  "u_sequencer/_00940_",
  "u_sequencer/_04553_",
  "u_sequencer/net3866",
  "u_sequencer/net4071",
  "u_sequencer/net4080",
  "u_sequencer/net4984",
  "u_sequencer/net4995",
  "u_sequencer/net6121",
]
reason = "a metal-only change of release 1.2's routed top: every cell stays where it was placed, fill too, and every metal and via layer of the top stays as it was except for the nets that the change routed. Those are the nets whose pins the change moved from a tie to a signal (the patched nets and the spares' tie nets), the new nets named eco_*, the clock leaves that gained a spare flip-flop, and the neighbours that the routing stage released to clear a marker. The eight spare flip-flops that hold revision 1's new registers leave their tie for a leaf of the register clock tree, so they join its sinks, while the tree's cells and places stay as they were"
