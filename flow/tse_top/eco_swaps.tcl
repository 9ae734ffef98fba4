# Routed top: the threshold-voltage swaps that eco_swaps_find.tcl chose on the extracted wires. Each flavour has the
# footprint and pins of the cell that it replaces, so placement and wires stay as routed. Reads the routed database
# and writes 5_7_swaps.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set count 0
foreach line [split [string trim [read [set channel [open $::env(TOP_ECO_SWAPS)]]]] "\n"] {
  lassign $line name master
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  set new [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    utl::error FLW 947 "ECO: no instance $name or no master $master"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    utl::error FLW 948 "ECO: $master differs in size from [$old getName] on $name"
  }
  if {[$old getName] ne $master} {
    $inst swapMaster $new
    incr count
  }
}
close $channel
check_placement
utl::info FLW 949 "ECO: $count cells swapped to another threshold-voltage flavour"
write_db $::env(RESULTS_DIR)/5_7_swaps.odb
