# A buffer at each signal port that meets logic directly. The flow buffers the ports before global placement, which
# is before the scan chains are stitched to their ports, so the placement hook runs this after stitching; the ECO
# stage runs it again and finds nothing left on a top built so.
proc buffer_bare_ports {master stem} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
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
