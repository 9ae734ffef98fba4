# free spans of every row height, with macros and placement blockages (the tile's pin channels) cut out, and the
# orientation of each row height
proc spare_row_spans {block} {
  set keepouts {}
  foreach blockage [$block getBlockages] {
    lappend keepouts [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend keepouts [$inst getBBox]
    }
  }

  set spans [dict create]
  set orients [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
      if {[$keepout yMax] <= [$box yMin] || [$keepout yMin] >= [$box yMax]} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {[$keepout xMax] <= $x0 || [$keepout xMin] >= $x1} {
          lappend cut $piece
          continue
        }
        if {[$keepout xMin] > $x0} {
          lappend cut [list $x0 [$keepout xMin]]
        }
        if {[$keepout xMax] < $x1} {
          lappend cut [list [$keepout xMax] $x1]
        }
      }
      set pieces $cut
    }
    dict lappend spans [$box yMin] {*}$pieces
    dict set orients [$box yMin] [$row getOrient]
  }
  return [list $spans $orients]
}

proc spare_intersect {spans others} {
  set result {}
  foreach span $spans {
    lassign $span a0 a1
    foreach other $others {
      lassign $other b0 b1
      set x0 [expr {max($a0, $b0)}]
      set x1 [expr {min($a1, $b1)}]
      if {$x1 > $x0} {
        lappend result [list $x0 $x1]
      }
    }
  }
  return $result
}

# lower left corner of the free place nearest to x y that holds width over count adjacent rows
proc spare_site {spans row_height width count x y} {
  set heights [lsort -integer [dict keys $spans]]
  set best ""
  for {set r 0} {$r + $count <= [llength $heights]} {incr r} {
    set y0 [lindex $heights $r]
    if {[lindex $heights [expr {$r + $count - 1}]] - $y0 != ($count - 1) * $row_height} {
      continue
    }
    set common [dict get $spans $y0]
    for {set k 1} {$k < $count} {incr k} {
      set common [spare_intersect $common [dict get $spans [lindex $heights [expr {$r + $k}]]]]
    }
    foreach span $common {
      lassign $span x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set left [expr {round(min(max($x - $width / 2.0, $x0), $x1 - $width))}]
      set distance [expr {abs($left + $width / 2.0 - $x) + abs($y0 + $count * $row_height / 2.0 - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $left $y0 $distance]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 980 "spares: no free place for an island near ($x, $y)"
  }
  return $best
}

# global_connect skips dont_touch cells (ODB-0383), so the supplies are connected here
proc spare_cell {block master name x y orient} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $inst
}

# Islands of the cells in mix (type, master and count an island) on the grid over the level's rows with the fewest
# points whose half pitches in x and y add up to no more than reach. A grid point over a macro or a keep-out moves to
# the nearest free place, and is dropped if that lies within half a mean pitch of another island. Every input is tied
# to the island's TIELO of its type and every output is left open.
proc spare_islands {reach mix {tie_master TIELOx1_ASAP7_75t_R}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows_per_island 4
  lassign [spare_row_spans $block] spans orients

  # island size
  set tie [$db findMaster $tie_master]
  set width 0
  foreach {type master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 981 "spares: no master $master_name"
    }
    set width [expr {$width + [$tie getWidth] + $count * [$master getWidth]}]
  }
  set width [expr {int(1.1 * $width / $rows_per_island)}]

  # grid over the rows
  set x_min ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x_min eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  set reach [expr {$reach * $dbu}]
  set best ""
  for {set columns 1} {$columns <= 64} {incr columns} {
    for {set lines 1} {$lines <= 64} {incr lines} {
      set pitch_x [expr {double($x_max - $x_min) / $columns}]
      set pitch_y [expr {double($y_max - $y_min) / $lines}]
      set larger [expr {max($pitch_x, $pitch_y)}]
      if {($pitch_x + $pitch_y) / 2 <= $reach && ($best eq "" || $columns * $lines < [lindex $best 2]
          || ($columns * $lines == [lindex $best 2] && $larger < [lindex $best 3]))} {
        set best [list $columns $lines [expr {$columns * $lines}] $larger]
      }
    }
  }
  lassign $best columns lines
  set pitch_x [expr {double($x_max - $x_min) / $columns}]
  set pitch_y [expr {double($y_max - $y_min) / $lines}]
  utl::info FLW 982 [format "spares: %d by %d grid, pitch %.2f by %.2f um, reach %.1f um" $columns $lines \
    [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [expr {$reach / $dbu}]]

  # free grid points first, moved ones after them
  set free {}
  set moved {}
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {$x_min + ($i + 0.5) * $pitch_x}]
      set y [expr {$y_min + ($j + 0.5) * $pitch_y}]
      lassign [spare_site $spans $row_height $width $rows_per_island $x $y] left bottom distance
      if {$distance <= $width + $row_height * $rows_per_island} {
        lappend free [list $left $bottom]
      } else {
        lappend moved [list $left $bottom]
      }
    }
  }
  set islands $free
  foreach site $moved {
    lassign $site left bottom
    set near 0
    foreach island $islands {
      if {abs([lindex $island 0] - $left) + abs([lindex $island 1] - $bottom) < ($pitch_x + $pitch_y) / 4} {
        set near 1
      }
    }
    if {!$near} {
      lappend islands $site
    }
  }
  set islands [lsort -integer -index 0 $islands]
  set islands [lsort -integer -index 1 $islands]

  # cells, row by row from the island's lower left corner. A spare flip-flop's clock pin is tied with its other
  # inputs, so it is no clock sink, and dont_touch on it cannot stop the tree builder (ODB-0370).
  set index 0
  set inserted 0
  foreach island $islands {
    lassign $island left bottom
    set x $left
    set line 0
    foreach {type master_name count} $mix {
      set master [$db findMaster $master_name]
      set cells [list [list $tie ${type}_tie]]
      for {set n 0} {$n < $count} {incr n} {
        lappend cells [list $master ${type}_$n]
      }
      set tie_net [odb::dbNet_create $block spare_${index}_${type}_tie_net]
      foreach cell $cells {
        lassign $cell cell_master suffix
        if {$x + [$cell_master getWidth] > $left + $width && $line < $rows_per_island - 1} {
          set x $left
          incr line
        }
        set y [expr {$bottom + $line * $row_height}]
        set inst [spare_cell $block $cell_master spare_${index}_$suffix $x $y [dict get $orients $y]]
        set x [expr {$x + [$cell_master getWidth]}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || ($cell_master eq $tie && [$iterm isOutputSignal])} {
            $iterm connect $tie_net
          }
        }
        $inst setDoNotTouch 1
        incr inserted
      }
      $tie_net setDoNotTouch 1
    }
    utl::info FLW 983 [format "spares: island %d at (%.2f, %.2f) um" $index [expr {($left + $width / 2.0) / $dbu}] \
      [expr {($bottom + $rows_per_island * $row_height / 2.0) / $dbu}]]
    incr index
  }

  # reach from every register
  set worst 0
  set worst_name ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|ASYNC)} $master] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [spare_centre $inst] x y
    set nearest ""
    foreach island $islands {
      lassign $island left bottom
      set distance [expr {abs($left + $width / 2.0 - $x) + abs($bottom + $rows_per_island * $row_height / 2.0 - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  utl::info FLW 984 [format "spares: %d islands of %d cells, farthest register %s at %.1f um" [llength $islands] \
    $inserted $worst_name [expr {$worst / $dbu}]]
  if {$worst > $reach} {
    utl::warn FLW 985 "spares: $worst_name lies beyond the reach of every island"
  }
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
