# Writes one line per instance of a database: name, master, master type. Read by unit_cells.py.
read_db $::env(UNIT_CELLS_DB)
set out [open $::env(UNIT_CELLS_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  puts $out "[$inst getName]\t[$master getName]\t[$master getType]"
}
close $out
