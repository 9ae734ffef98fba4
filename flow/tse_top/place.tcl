source [file dirname $::env(TOP_FLOW)]/common/scan.tcl

# scan chains, stitched by location now that the flops are placed; none ends on a synchronizer's first stage
scan_stitch_top {u_tile0 u_tile1 u_tile2 u_tile3} AND2x2_ASAP7_75t_L {*/meta* *_sync/stage?\[0?\]*}

