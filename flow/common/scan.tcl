proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "scan port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Each DFFHQN becomes the SDFH of its drive and flavour under the same name, with SE on the scan_en port. SI stays
# open until the chains are stitched after global placement. Flip-flops whose master matches a pattern in keep have
# no scan twin and stay off the chains, such as the TAP's asynchronous-reset registers, which IEEE 1149.1 keeps out
# of scan.
proc scan_swap {{keep {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [scan_port_net $block scan_en]
  set swapped 0
  set kept 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set matched 0
    foreach pattern $keep {
      if {[string match $pattern $master_name]} {
        set matched 1
      }
    }
    if {$matched} {
      incr kept
      continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
      if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
        utl::error FLW 902 "[$inst getName] is a $master_name, which has no scan twin here"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
  }

  # clock gates take their test enable from the same port, with no logic between
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm SE] getNet]
      if {$net ne $scan_en} {
        utl::error FLW 903 "clock gate [$inst getName] has SE on [expr {$net eq "NULL" ? "nothing" : [$net getName]}], not scan_en"
      }
    }
  }
  utl::info FLW 904 "scan: $swapped flip-flops swapped to SDFH, $kept left off the chains"
}

# spare flip-flops stay off the chains until an ECO uses one
proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# bands of band_height from top to bottom (or bottom to top), turning in x at the end of each
proc scan_serpentine {flops band_height downward} {
  set keyed {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    set band [expr {$y / $band_height}]
    if {$downward} {
      set band [expr {-$band}]
    }
    lappend keyed [list $band $x $inst]
  }
  set bands [dict create]
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    dict lappend bands [lindex $item 0] [lindex $item 2]
  }
  set result {}
  set reverse 0
  dict for {band row} $bands {
    if {$reverse} {
      set row [lreverse $row]
    }
    lappend result {*}$row
    set reverse [expr {!$reverse}]
  }
  return $result
}

# the last flop that matches no pattern in no_end, such as a synchronizer's first stage, moves to the chain's end
proc scan_safe_tail {order no_end} {
  for {set i [expr {[llength $order] - 1}]} {$i > 0} {incr i -1} {
    set matched 0
    foreach pattern $no_end {
      if {[string match $pattern [[lindex $order $i] getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      break
    }
  }
  return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
}

# SI of each flop from the QN before it, so the chain inverts at every flop because SDFH has only QN. returns the
# last QN's net.
proc scan_link {block chain order net} {
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
  }
  return $net
}

# the chain's last output leaves through an AND2 with scan_mode, so scan_out is 0 in functional mode. the port
# leaves its old net, and the tie cell that drove only the port goes with it.
proc scan_gate_out {block chain out_port tail_net and_master place_inst} {
  set bterm [$block findBTerm $out_port]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    set iterms [$old_net getITerms]
    if {[llength $iterms] == 1} {
      set driver [[lindex $iterms 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[$old_net getITermCount] == 0 && [$old_net getBTermCount] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [$block findNet $out_port]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block $out_port]
  } else {
    set out_net [odb::dbNet_create $block ${out_port}_gated]
  }
  $bterm connect $out_net
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $and_master] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $tail_net
  [$gate findITerm B] connect [scan_port_net $block scan_mode]
  [$gate findITerm Y] connect $out_net
  lassign [scan_centre $place_inst] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# One chain for each {scan_in scan_out} pair, over stripes of equal count from west to east. A chain runs down the
# west half of its stripe and back up the east half, so both ends sit at the north edge.
proc scan_stitch {chains and_master {no_end {}}} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band_height [expr {8 * $row_height}]

  set by_x {}
  foreach inst [scan_flops $block] {
    lappend by_x [list [lindex [scan_centre $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  set count [llength $chains]

  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $chains $k] in_port out_port
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set stripe {}
    foreach item [lrange $by_x $first $last] {
      lappend stripe [lindex $item 1]
    }
    set half [expr {[llength $stripe] / 2}]
    set order [scan_safe_tail [concat \
      [scan_serpentine [lrange $stripe 0 [expr {$half - 1}]] $band_height 1] \
      [scan_serpentine [lrange $stripe $half end] $band_height 0]] $no_end]

    set tail_net [scan_link $block $k $order [scan_port_net $block $in_port]]
    scan_gate_out $block $k $out_port $tail_net $and_master [lindex $order end]
    utl::info FLW 905 "scan: chain $k from $in_port to $out_port holds [llength $order] flip-flops"
  }
}

# the clock port behind a clock pin, through buffers, inverters and clock gates, and the number of inversions
proc scan_clock_source {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" 0]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2}]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "" 0]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match INV* $master_name]} {
      incr inversions
    }
    set iterm [$inst findITerm [expr {[string match ICG* $master_name] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      return [list "" 0]
    }
  }
  return [list "" 0]
}

# Chains 0 to 3 pass through chain k of each tile in the order given. Chains 4 and 5 share the top's core flops, 6
# holds the stream domain and 7 the TCK domain, each stitched by location from bottom to top.
proc scan_stitch_top {tiles and_master {no_end {}}} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band_height [expr {8 * $row_height}]

  # chains through the tiles
  for {set chain 0} {$chain < 4} {incr chain} {
    set net [scan_port_net $block "scan_in\[$chain\]"]
    foreach name $tiles {
      set tile [$block findInst $name]
      set si [$tile findITerm "scan_in\[$chain\]"]
      set old_net [$si getNet]
      if {$old_net ne "NULL"} {
        $si disconnect
        set iterms [$old_net getITerms]
        if {[llength $iterms] == 1 && [$old_net getBTermCount] == 0
            && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
          odb::dbInst_destroy [[lindex $iterms 0] getInst]
          odb::dbNet_destroy $old_net
        }
      }
      $si connect $net
      set out [$tile findITerm "scan_out\[$chain\]"]
      set net [$out getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_$name"]
        $out connect $net
      }
    }
    scan_gate_out $block $chain "scan_out\[$chain\]" $net $and_master $tile
    utl::info FLW 915 "scan: chain $chain runs through [join $tiles {, }]"
  }

  # the top's own flops by clock domain
  set domains [dict create core_clk {} axis_clk {} jtag_tck {}]
  foreach inst [scan_flops $block] {
    lassign [scan_clock_source [$inst findITerm CLK]] clock inverted
    if {![dict exists $domains $clock] || $inverted} {
      utl::error FLW 916 "scan: [$inst getName] is clocked from '$clock' (inverted $inverted), which no chain takes"
    }
    dict lappend domains $clock $inst
  }

  set core [scan_serpentine [dict get $domains core_clk] $band_height 0]
  set half [expr {[llength $core] / 2}]
  set chains [list \
    4 [lrange $core 0 [expr {$half - 1}]] \
    5 [lrange $core $half end] \
    6 [scan_serpentine [dict get $domains axis_clk] $band_height 0] \
    7 [scan_serpentine [dict get $domains jtag_tck] $band_height 0]]

  foreach {chain order} $chains {
    set order [scan_safe_tail $order $no_end]
    set tail_net [scan_link $block $chain $order [scan_port_net $block "scan_in\[$chain\]"]]
    scan_gate_out $block $chain "scan_out\[$chain\]" $tail_net $and_master [lindex $order end]
    utl::info FLW 917 "scan: chain $chain holds [llength $order] flip-flops"
  }
}

# Scan flip-flops below a clock net, in the order that a depth-first walk of the built clock tree meets them: at
# each net, its flip-flops and its lower branches in turn, each time the one nearest to where the order stands
# (a branch counts from the centre of its flip-flops). Consecutive flip-flops then share a leaf buffer where they
# can, the clock paths of the rest part as low in the tree as the walk allows, and hops stay short. Returns the
# order and the position where it ends.
proc scan_clock_walk {net position} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend items [list flop [scan_centre $inst] $inst]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lassign [scan_clock_extent $output] count x y
        if {$count > 0} {
          lappend items [list branch [list $x $y] $output]
        }
      }
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lassign [scan_clock_extent $output] count x y
        if {$count > 0} {
          lappend items [list branch [list $x $y] $output]
        }
      }
    }
  }
  set order {}
  while {[llength $items]} {
    lassign $position px py
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      lassign [lindex $item 1] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind location object
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      set position $location
    } else {
      lassign [scan_clock_walk $object $position] below position
      lappend order {*}$below
    }
  }
  return [list $order $position]
}

# the number of scan flip-flops below a clock net and their centre, kept from one call to the next
proc scan_clock_extent {net} {
  global scan_clock_extents
  set key [$net getId]
  if {[info exists scan_clock_extents($key)]} {
    return $scan_clock_extents($key)
  }
  set count 0
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set output ""
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lassign [scan_centre $inst] x y
      incr count
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    }
    if {$output ne "" && $output ne "NULL"} {
      lassign [scan_clock_extent $output] below x y
      if {$below > 0} {
        incr count $below
        set x_sum [expr {$x_sum + $below * $x}]
        set y_sum [expr {$y_sum + $below * $y}]
      }
    }
  }
  if {$count > 0} {
    set result [list $count [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
  } else {
    set result [list 0 0 0]
  }
  set scan_clock_extents($key) $result
  return $result
}

# where a port's pin stands
proc scan_port_location {block name} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 970 "scan port $name has no pin"
}

# the net into a chain's first scan input: from the scan_in port through its port buffer
proc scan_head_net {block port} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] &&
          [llength [$net getITerms]] == 1} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
  utl::error FLW 961 "scan: no end to the buffers behind $port"
}

# where the pin of the net's driver stands, an instance's or a port's
proc scan_driver_location {block net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [scan_centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [scan_port_location $block [$bterm getName]]
  }
  utl::error FLW 968 "scan: [$net getName] has no driver"
}

# Link a chain again in a new order, from the net into its first scan input to its output gate. The gate stays by
# its port, since the path from scan_mode through it to scan_out is a port-to-port path with little room; the order
# runs whichever way leaves less wire from the head net's driver to the first flip-flop and from the last one to the
# gate, unless turn is 0. Buffers that drove only scan inputs of the old order are left without loads and go.
proc scan_relink {block chain order head_net {turn 1}} {
  set gate [$block findInst scan_out_gate_$chain]
  if {$gate eq "NULL"} {
    utl::error FLW 962 "scan: chain $chain has no output gate"
  }
  lassign [scan_driver_location $block $head_net] hx hy
  lassign [scan_centre $gate] gx gy
  set cost {}
  foreach candidate [list $order [lreverse $order]] {
    lassign [scan_centre [lindex $candidate 0]] fx fy
    lassign [scan_centre [lindex $candidate end]] lx ly
    lappend cost [expr {abs($fx - $hx) + abs($fy - $hy) + abs($lx - $gx) + abs($ly - $gy)}]
  }
  if {$turn && [lindex $cost 1] < [lindex $cost 0]} {
    set order [lreverse $order]
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
  }
  set tail_net [scan_link $block $chain $order $head_net]
  set input [$gate findITerm A]
  $input disconnect
  $input connect $tail_net
  return $order
}

# buffers whose output has no load left
proc scan_remove_idle_buffers {block} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} {
        continue
      }
      if {[$output getITermCount] == 1 && [$output getBTermCount] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set changed 1
      }
    }
  }
  return $removed
}

# the Manhattan length from each flip-flop of an order to the next, in um
proc scan_hop_length {order} {
  set length 0
  set last ""
  foreach inst $order {
    lassign [scan_centre $inst] x y
    if {$last ne ""} {
      set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    }
    set last [list $x $y]
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the flip-flop whose scan input a net reaches, directly or through buffers that repair added
proc scan_next_flop {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth < 32} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [scan_next_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {$next ne ""} {
          return $next
        }
      }
    }
  }
  return ""
}

# Order chains again once the clock tree is built. chains holds, for each chain, its number, its scan_in port and
# the clock port whose tree it walks; chains that walk one tree share its order in turn, each as long as before.
# Each chain keeps its flip-flops' clock domain, its ports and its length.
proc scan_reorder {chains {no_end {}}} {
  global scan_clock_extents
  array unset scan_clock_extents
  set block [ord::get_db_block]
  set lengths [dict create]
  set hops [dict create]
  foreach flop [scan_flops $block] {
    set net [[$flop findITerm SI] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 963 "scan: [$flop getName] is on no chain"
    }
  }

  # chain lengths as stitched: count along each chain from its head
  set walks [dict create]
  foreach {chain in_port clock} $chains {
    set net [scan_head_net $block $in_port]
    set count 0
    set old_order {}
    while {[set next [scan_next_flop $net]] ne ""} {
      incr count
      lappend old_order $next
      set net [[$next findITerm QN] getNet]
    }
    dict set lengths $chain $count
    dict set hops $chain [scan_hop_length $old_order]
    if {![dict exists $walks $clock]} {
      set port_net [[$block findBTerm $clock] getNet]
      lassign [scan_clock_walk $port_net [scan_port_location $block $in_port]] order
      dict set walks $clock $order
    }
  }

  foreach {chain in_port clock} $chains {
    set walk [dict get $walks $clock]
    set length [dict get $lengths $chain]
    if {[llength $walk] < $length} {
      utl::error FLW 964 "scan: chain $chain holds $length flip-flops, but the $clock tree has [llength $walk] left"
    }
    set order [lrange $walk 0 [expr {$length - 1}]]
    dict set walks $clock [lrange $walk $length end]
    set order [scan_relink $block $chain $order [scan_head_net $block $in_port]]
    set safe [scan_safe_tail $order $no_end]
    if {$safe ne $order} {
      scan_relink $block $chain $safe [scan_head_net $block $in_port] 0
      set order $safe
    }
    utl::info FLW 965 [format "scan: chain %d ordered along the %s tree, %d flip-flops, %.0f um between them (%s)" \
      $chain $clock [llength $order] [scan_hop_length $order] [format "%.0f um stitched" [dict get $hops $chain]]]
  }
  dict for {clock walk} $walks {
    if {[llength $walk]} {
      utl::error FLW 966 "scan: [llength $walk] flip-flops on the $clock tree are on no chain"
    }
  }
  utl::info FLW 967 "scan: [scan_remove_idle_buffers $block] buffers left without loads removed"
}
