# A buffer at each signal port that meets logic directly. The flow buffers the ports before global placement, which
# is before the scan chains are stitched to their ports, so placement repair runs this first (resize.tcl); the ECO
# stage runs it again and finds nothing left on a top built so.
proc buffer_bare_ports {master stem} {
  set block [ord::get_db_block]
  set added 0
  # clock ports go to their trees; before the trees are built their nets are not yet marked as clocks
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      set load_master [[[$iterm getInst] getMaster] getName]
      if {[string match BUFx* $load_master] || [string match HB* $load_master]} {
        set buffered 1
      }
    }
    if {$buffered || [llength [$net getITerms]] == 0} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $master -net [$net getName] -location [list $x $y] \
      -buffer_name ${stem}_buffer_$added -net_name ${stem}_net_$added
    utl::info FLW 930 "port buffer on [$bterm getName]"
    incr added
  }
  utl::info FLW 933 "$added port buffers added"
  return $added
}
