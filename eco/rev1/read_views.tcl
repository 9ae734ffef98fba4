# the kit's cells, the SRAMs and the tile's timing model at one corner (slow or fast), then a database
proc read_top_views {corner tile_views database} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set corner_tag [dict get {slow SS fast FF} $corner]
  set tile_tag [dict get {slow ss fast ff} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $tile_views/tse_tile_${tile_tag}.lib
  read_db $database
}

# names of the spares that a change uses, from the logic ECO's spares.tsv, each once
proc used_spares {path} {
  set channel [open $path]
  set names {}
  foreach line [lrange [split [read $channel] "\n"] 1 end] {
    set name [lindex [split $line "\t"] 0]
    if {$name ne "" && [lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  close $channel
  return $names
}
