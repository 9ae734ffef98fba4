source [file dirname $::env(TOP_FLOW)]/common/scan.tcl

# scan chains, stitched by location now that the flops are placed; none ends on a synchronizer's first stage
scan_stitch_top {u_tile0 u_tile1 u_tile2 u_tile3} AND2x2_ASAP7_75t_L {*/meta* *_sync/stage?\[0?\]*}

# spare islands within 29.1 um of every register, inserted after the stitch so that no chain takes them
source [file dirname $::env(TOP_FLOW)]/common/spares.tcl
spare_islands 29.1 {
  flop      SDFHx1_ASAP7_75t_R   4
  inverter  INVx2_ASAP7_75t_R    6
  nand      NAND2x1_ASAP7_75t_R  6
  nor       NOR2x1_ASAP7_75t_R   6
  aoi       AOI22x1_ASAP7_75t_R  3
  oai       OAI22x1_ASAP7_75t_R  3
  xor       XOR2x2_ASAP7_75t_R   3
  buffer    BUFx4_ASAP7_75t_R    3
}
