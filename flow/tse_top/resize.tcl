# The flow buffered the ports before global placement, before the chains reached them: the scan ports get their
# buffers here, at the start of placement repair, where their stitching left them meeting a flip-flop, a tile pin or
# an output gate. The session has just read the stitched database: a buffer inserted in the stitching session itself
# stopped on the placement parasitics that the direct edits had left inconsistent (EST-0104).
source $::env(TOP_FLOW)/port_buffers.tcl
buffer_bare_ports BUFx4_ASAP7_75t_R scan_port
