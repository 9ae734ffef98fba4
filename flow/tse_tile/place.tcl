set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/scan.tcl

# scan chains, one per column
scan_stitch {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
  {scan_in[2] scan_out[2]}
  {scan_in[3] scan_out[3]}
} AND2x2_ASAP7_75t_L

# spare islands within 29.1 um of every register, inserted after the stitch so that no chain takes them
source $flow_dir/common/spares.tcl
spare_islands 29.1 {
  flop      SDFHx1_ASAP7_75t_R   6
  inverter  INVx2_ASAP7_75t_R    8
  nand      NAND2x1_ASAP7_75t_R  8
  nor       NOR2x1_ASAP7_75t_R   8
  aoi       AOI22x1_ASAP7_75t_R  4
  oai       OAI22x1_ASAP7_75t_R  4
  xor       XOR2x2_ASAP7_75t_R   4
  buffer    BUFx4_ASAP7_75t_R    4
}
