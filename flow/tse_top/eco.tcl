# Routed top: repair the slews that only the extracted wires show and buffer the ports that scan stitching left
# bare, then route the changed nets again. Reads the filled routed database and writes 5_4_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $::env(TOP_FLOW)/eco_reroute.tcl
eco_begin

# Repair on the placement estimate, with margin, because the resizer works on estimated wires only. The extraction
# stays out of this session: with its parasitics in the database, the incremental router stopped on a broken
# connection in one rehearsal and left 800,000 markers in another.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20 -verbose

# port buffers, where a port meets logic directly (none on a top whose placement hook buffered the scan ports)
source $::env(TOP_FLOW)/port_buffers.tcl
buffer_bare_ports BUFx4_ASAP7_75t_R eco_port

detailed_placement
check_placement

eco_reroute 5_4_eco
write_db $::env(RESULTS_DIR)/5_4_eco.odb
