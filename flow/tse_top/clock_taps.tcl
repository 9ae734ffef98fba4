source [file dirname $::env(TOP_FLOW)]/common/clock_tap.tcl

# the trunk net whose arrival, with the tap buffer's delay, comes closest to the target
proc top_clock_tap_pick {candidates target delay} {
  set best ""
  foreach {net arrival} $candidates {
    if {$best eq "" || abs($arrival + $delay - $target) < abs([lindex $best 1] + $delay - $target)} {
      set best [list $net $arrival]
    }
  }
  return $best
}

# where a trunk net's driver stands, a buffer or the clock port
proc top_clock_tap_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# place a tap buffer beside the driver of its trunk net, so that the long wire to the macro is the buffer's own and
# the trunk's other sinks keep their arrival. repeaters share out the wire from there to the pin in equal lengths,
# x first, because one buffer drove a tile's clock pin across the spine about 150 ps late. The last repeater stands
# at the pin, because the macro's clock pin (25 fF) at the end of a long wire made that wire's delay follow the layers
# that the router chose: in run 21 the even output SRAM's last 50 um routed on M6 took 18 ps where the estimate gave
# 36, and the weight SRAMs' last wires on M2 and M3 took more.
proc top_clock_tap_place {buffer repeaters net pin_location} {
  set location [top_clock_tap_source $net]
  if {[llength $location] != 2} {
    set location $pin_location
  }
  $buffer setLocation {*}$location
  lassign $location x0 y0
  lassign $pin_location x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [llength $repeaters]
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$length * ($index + 1) / $count}]
    if {$distance <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$distance - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
    [lindex $repeaters $index] setLocation [expr {round($x)}] [expr {round($y)}]
  }
}

# repeaters between a tap buffer and its pin
proc top_clock_tap_chain {block stem buffer_master clock_iterm repeat} {
  set master [[ord::get_db] findMaster $buffer_master]
  set repeaters {}
  set input_net [odb::dbNet_create $block ${stem}_clk_tap]
  $input_net setSigType CLOCK
  for {set index 0} {$index < $repeat} {incr index} {
    set repeater [odb::dbInst_create $block $master ${stem}_clk_tap_repeater_$index]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm VDD] connect [$block findNet VDD]
    [$repeater findITerm VSS] connect [$block findNet VSS]
    [$repeater findITerm A] connect $input_net
    set input_net [odb::dbNet_create $block ${stem}_clk_tap_$index]
    $input_net setSigType CLOCK
    [$repeater findITerm Y] connect $input_net
    lappend repeaters $repeater
  }
  $clock_iterm connect $input_net
  return [list [$block findNet ${stem}_clk_tap] $repeaters]
}

# Hang a macro's clock pin on the register tree through a buffer of its own, lead ahead of the mean arrival at the
# registers that it talks to. The trunk net is chosen from the arrivals at its loads and a first guess of the tap
# buffer's delay, since a full timing update for each candidate takes minutes at the top; top_clock_tap_adjust then
# corrects the guess. Returns what the adjustment needs.
proc top_clock_tap {cell lead corner buffer_master buffer_delay} {
  set block [ord::get_db_block]
  set name [get_full_name $cell]
  set clock_pin [clock_tap_pin $cell clk]
  set clock_iterm [sta::sta_to_db_pin $clock_pin]
  lassign [$clock_iterm getAvgXY] found pin_x pin_y

  lassign [clock_tap_registers_near $cell $pin_x $pin_y $corner] mean count nearest
  set target [expr {$mean - $lead}]

  set candidates {}
  foreach trunk_net [clock_tap_trunk $nearest] {
    foreach iterm [$trunk_net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $load] == 1} {
        set arrival [clock_tap_arrival $load $corner]
        if {$arrival ne ""} {
          lappend candidates $trunk_net $arrival
        }
        break
      }
    }
  }
  set best [top_clock_tap_pick $candidates $target $buffer_delay]

  set stem [regsub -all {[^A-Za-z0-9]+} $name _]
  set span [expr {$::env(TOP_CLOCK_TAP_SPAN) * [$block getDbUnitsPerMicron]}]
  set source [top_clock_tap_source [lindex $best 0]]
  if {[llength $source] != 2} {
    set source [list $pin_x $pin_y]
  }
  set reach [expr {abs($pin_x - [lindex $source 0]) + abs($pin_y - [lindex $source 1])}]
  set repeat [expr {max(1, int($reach / $span))}]
  lassign [top_clock_tap_chain $block $stem $buffer_master $clock_iterm $repeat] net repeaters
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${stem}_clk_tap_buffer]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect [lindex $best 0]
  top_clock_tap_place $buffer $repeaters [lindex $best 0] [list $pin_x $pin_y]
  return [list $cell $buffer $repeaters $target $candidates [lindex $best 1] [list $pin_x $pin_y]]
}

# Move a tap to the trunk net that the buffer's measured delay points to.
proc top_clock_tap_adjust {tap corner} {
  lassign $tap cell buffer repeaters target candidates chosen pin_location
  set arrival [clock_tap_arrival [clock_tap_pin $cell clk] $corner]
  set delay [expr {$arrival - $chosen}]
  set best [top_clock_tap_pick $candidates $target $delay]
  set input [$buffer findITerm A]
  if {[lindex $best 0] ne [$input getNet]} {
    $input disconnect
    $input connect [lindex $best 0]
    top_clock_tap_place $buffer $repeaters [lindex $best 0] $pin_location
  }
  utl::info FLW 922 [format "clock tap: %s on %s, target %.1f ps, buffers and wire %.1f ps" \
    [get_full_name $cell] [[lindex $best 0] getName] $target $delay]
  return [list $cell $buffer $repeaters $target $candidates [lindex $best 1] $pin_location]
}

proc top_clock_tap_reach {net pin_location} {
  set source [top_clock_tap_source $net]
  if {[llength $source] != 2} {
    return 0
  }
  lassign $pin_location x y
  return [expr {abs($x - [lindex $source 0]) + abs($y - [lindex $source 1])}]
}

# Build a tap again on net, every buffer of it of master, with repeaters to suit the reach from the net's driver to
# the pin. A tap moved to a farther net kept the first net's repeaters in run 21, and the odd output SRAM's tap then
# drove 200 um with two repeaters.
proc top_clock_tap_rebuild {tap net master {fewer 0}} {
  lassign $tap cell buffer repeaters target candidates chosen pin_location
  set block [ord::get_db_block]
  set clock_iterm [sta::sta_to_db_pin [clock_tap_pin $cell clk]]
  set old_nets [list [[$buffer findITerm Y] getNet]]
  foreach repeater $repeaters {
    lappend old_nets [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
  }
  $clock_iterm disconnect
  [$buffer findITerm Y] disconnect
  foreach old $old_nets {
    odb::dbNet_destroy $old
  }

  set reach [top_clock_tap_reach $net $pin_location]
  set span [expr {$::env(TOP_CLOCK_TAP_SPAN) * [$block getDbUnitsPerMicron]}]
  set repeat [expr {max(1, int($reach / $span) - $fewer)}]
  set stem [regsub -all {[^A-Za-z0-9]+} [get_full_name $cell] _]
  lassign [top_clock_tap_chain $block $stem $master $clock_iterm $repeat] output repeaters
  $buffer swapMaster [[ord::get_db] findMaster $master]
  [$buffer findITerm Y] connect $output
  set input [$buffer findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  top_clock_tap_place $buffer $repeaters $net $pin_location
  return [list $cell $buffer $repeaters $target $candidates $chosen $pin_location]
}

# The tap's lead less the figure at each corner of leads (corner and lead), against the mean arrival at the clock
# pins of registers. The mean is timed each time, since a tap buffer's input loads the register tree's trunk.
proc top_clock_tap_errors {cell leads registers} {
  set errors {}
  sta::worst_slack_cmd max
  foreach {corner lead} $leads {
    set times {}
    foreach register $registers {
      set arrival [clock_tap_arrival $register $corner 0]
      if {$arrival ne ""} {
        lappend times $arrival
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend errors [expr {$mean - [clock_tap_arrival [clock_tap_pin $cell clk] $corner 0] - $lead}]
  }
  return $errors
}

# Choose a tap's trunk net, master and repeaters again once the H's trim has put its delays ahead of the register
# tree, timed on the estimate at every corner of leads. The nets tried are the chosen one and its neighbours in
# arrival. Of the taps within tolerance at every corner the one with the shortest reach stays, because each
# segment of wire moves once routed and the swap stage can only take back a few picoseconds at FF; if none is within
# it, the one whose larger error is smallest.
proc top_clock_tap_refine {tap leads masters tolerance} {
  lassign $tap cell buffer repeaters target candidates chosen pin_location
  set registers [lmap register [clock_tap_registers $cell] {clock_tap_pin $register CLK}]

  set nets [lmap entry [lsort -real -index 1 [lmap {net arrival} $candidates {list $net $arrival}]] {lindex $entry 0}]
  set index [lsearch -exact $nets [[$buffer findITerm A] getNet]]
  set tried [lrange $nets [expr {max(0, $index - 1)}] [expr {$index + 1}]]

  set best {}
  foreach net $tried {
    foreach master $masters {
      foreach fewer {0 1} {
        if {$fewer && [llength [lindex $tap 2]] <= 1} {
          continue
        }
        set tap [top_clock_tap_rebuild $tap $net $master $fewer]
        estimate_parasitics -placement
        set errors [top_clock_tap_errors $cell $leads $registers]
        set worst [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
        set reach [top_clock_tap_reach $net $pin_location]
        utl::info FLW 928 [format "clock tap trial: %s on %s, %s with %d repeaters, lead error %s ps by corner" \
          [get_full_name $cell] [$net getName] $master [llength [lindex $tap 2]] \
          [join [lmap error $errors {format %+.1f $error}] " "]]
        if {$best eq ""} {
          set better 1
        } elseif {$worst <= $tolerance && [lindex $best 0] <= $tolerance} {
          set better [expr {$reach < [lindex $best 5] || ($reach == [lindex $best 5] && $worst < [lindex $best 0])}]
        } else {
          set better [expr {$worst < [lindex $best 0]}]
        }
        if {$better} {
          set best [list $worst $net $master $fewer $errors $reach]
        }
      }
    }
  }
  lassign $best worst net master fewer
  set tap [top_clock_tap_rebuild $tap $net $master $fewer]
  estimate_parasitics -placement
  set errors [top_clock_tap_errors $cell $leads $registers]
  utl::info FLW 927 [format "clock tap: %s on %s, %s with %d repeaters, lead error %s ps by corner" \
    [get_full_name $cell] [$net getName] $master [llength [lindex $tap 2]] \
    [join [lmap error $errors {format %+.1f $error}] " "]]
  return $tap
}

# a clock buffer at location on net, driving a new net of its own name
proc top_clock_buffer {name master net location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[lmap value $location {expr {round($value)}}]
  $buffer setPlacementStatus PLACED
  return $output
}

# count repeaters in equal steps along a wire from one point to another, x first; returns the wire's last net
proc top_clock_wire {stem master net from to count} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$length * ($index + 1) / ($count + 1)}]
    if {$distance <= abs($x1 - $x0)} {
      set location [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $y0]
    } else {
      set rest [expr {$distance - abs($x1 - $x0)}]
      set location [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
    }
    set net [top_clock_buffer ${stem}_$index $master $net $location]
  }
  return $net
}

proc top_clock_repeaters {from to span} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / $span)}]
}

# The tiles' clock pins lie symmetrically about the spine's centre, so one H from there reaches all four through
# equal wire and equal buffers: a feed from the clock port to the centre, a branch to the west and one to the east,
# and at the end of each branch a buffer that drives the north and south tile. The feed's repeaters may be of a
# master of their own, feed_master, which sets how the H's delay scales from FF to SS. Returns the tiles with their
# pins and targets, the mean target, the feed's first net and the branch buffers.
proc top_clock_htree {tiles lead corner master span {feed_master ""}} {
  if {$feed_master eq ""} {
    set feed_master $master
  }
  set block [ord::get_db_block]
  set span [expr {$span * [$block getDbUnitsPerMicron]}]
  set port_net [[$block findBTerm core_clk] getNet]
  set port [top_clock_tap_source $port_net]

  set legs {}
  set targets {}
  set x_sum 0
  set y_sum 0
  foreach tile $tiles {
    set iterm [sta::sta_to_db_pin [clock_tap_pin $tile clk]]
    lassign [$iterm getAvgXY] found x y
    lassign [clock_tap_registers_near $tile $x $y $corner] mean count nearest
    lappend legs [list $tile $iterm [list $x $y] [expr {$mean - $lead}]]
    lappend targets [expr {$mean - $lead}]
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set centre [list [expr {$x_sum / [llength $tiles]}] [expr {$y_sum / [llength $tiles]}]]
  set target [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}]

  # feed from the port to the centre
  set feed [top_clock_buffer clk_tiles_feed $master $port_net $port]
  set net [top_clock_wire clk_tiles_feed_repeater $feed_master $feed $port $centre \
    [top_clock_repeaters $port $centre $span]]
  set root [top_clock_buffer clk_tiles_root $master $net $centre]

  # one branch a side, with the same repeaters on both
  set sides {}
  foreach leg $legs {
    set side [expr {[lindex $leg 2 0] < [lindex $centre 0] ? "west" : "east"}]
    dict lappend sides $side $leg
  }
  set branch_length 0
  set leaf_length 0
  dict for {side side_legs} $sides {
    set x [expr {[tcl::mathop::+ {*}[lmap leg $side_legs {lindex $leg 2 0}]] / [llength $side_legs]}]
    dict set ends $side [list $x [lindex $centre 1]]
    set branch_length [expr {max($branch_length, [top_clock_repeaters $centre [dict get $ends $side] $span])}]
    foreach leg $side_legs {
      set leaf_length [expr {max($leaf_length, [top_clock_repeaters [dict get $ends $side] [lindex $leg 2] $span])}]
    }
  }
  set branches {}
  dict for {side side_legs} $sides {
    set end [dict get $ends $side]
    set net [top_clock_wire clk_tiles_${side}_repeater $master $root $centre $end $branch_length]
    set net [top_clock_buffer clk_tiles_$side $master $net $end]
    lappend branches $net
    foreach leg $side_legs {
      lassign $leg tile iterm location
      set stem clk_tiles_[regsub -all {[^A-Za-z0-9]+} [get_full_name $tile] _]
      $iterm connect [top_clock_wire ${stem}_repeater $master $net $end $location $leaf_length]
    }
  }
  utl::info FLW 924 [format "tile clock H: centre (%.1f, %.1f) um, %d feed, %d branch and %d leaf repeaters, target %.1f ps" \
    [expr {[lindex $centre 0] / double([$block getDbUnitsPerMicron])}] \
    [expr {[lindex $centre 1] / double([$block getDbUnitsPerMicron])}] \
    [top_clock_repeaters $port $centre $span] $branch_length $leaf_length $target]
  return [list $legs $target $feed]
}

# the tiles' mean target at each corner of views (corner and the tile's insertion delay there), which follows the
# register tree
proc top_clock_htree_targets {legs views} {
  set targets {}
  foreach {corner lead} $views {
    set sum 0
    foreach leg $legs {
      lassign $leg tile iterm location
      lassign [clock_tap_registers_near $tile {*}$location $corner] mean
      set sum [expr {$sum + $mean - $lead}]
    }
    lappend targets [expr {$sum / [llength $legs]}]
  }
  return $targets
}

# the mean arrival at the tiles' clock pins less the mean target at each corner, and the largest of them
proc top_clock_htree_error {legs views {targets {}}} {
  if {![llength $targets]} {
    set targets [top_clock_htree_targets $legs $views]
  }
  set errors {}
  set worst 0
  foreach {corner lead} $views target $targets {
    set sum 0
    foreach leg $legs {
      set sum [expr {$sum + [clock_tap_arrival [clock_tap_pin [lindex $leg 0] clk] $corner]}]
    }
    set error [expr {$sum / [llength $legs] - $target}]
    lappend errors $error
    set worst [expr {max($worst, abs($error))}]
  }
  return [list $worst {*}$errors]
}

# a buffer in series between net and the loads of the instances named in take
proc top_clock_delay {name master net location take} {
  set block [ord::get_db_block]
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getName] in $take} {
      lappend moved $iterm
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[lmap value $location {expr {round($value)}}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc top_clock_undelay {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Bring the H's mean arrival within tolerance of its target at every corner. Coarse steps are buffers at the clock
# port: ahead of the H where it is early, and ahead of the register tree where it is late, which moves the target
# with the registers. Fine steps are the masters of the H's feed and root buffers, and of its two branch buffers
# together. Each step keeps the master, of those given, that leaves the smallest worst error.
proc top_clock_htree_trim {legs views tolerance delays sizes} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm core_clk] getNet]
  set port [top_clock_tap_source $port_net]
  set head clk_tiles_feed
  set added {}

  estimate_parasitics -placement
  set error [top_clock_htree_error $legs $views]
  for {set round 0} {$round < 8 && [lindex $error 0] > $tolerance} {incr round} {
    set early [expr {[tcl::mathop::+ {*}[lrange $error 1 end]] < 0}]
    set name clk_[expr {$early ? "tiles" : "registers"}]_delay_$round
    set take {}
    foreach iterm [$port_net getITerms] {
      set inst [[$iterm getInst] getName]
      if {[$iterm getIoType] eq "INPUT" && (($inst eq $head) == $early)} {
        lappend take $inst
      }
    }
    set best {}
    foreach master $delays {
      set buffer [top_clock_delay $name $master $port_net $port $take]
      estimate_parasitics -placement
      set trial [top_clock_htree_error $legs $views]
      if {$best eq "" || [lindex $trial 0] < [lindex $best 1 0]} {
        set best [list $master $trial]
      }
      top_clock_undelay $buffer
    }
    if {[lindex $best 1 0] >= [lindex $error 0]} {
      break
    }
    top_clock_delay $name [lindex $best 0] $port_net $port $take
    if {$early} {
      set head $name
    }
    lappend added "$name [lindex $best 0]"
    set error [lindex $best 1]
  }

  # the register tree no longer changes, so the targets hold
  set targets [top_clock_htree_targets $legs $views]
  foreach group {clk_tiles_feed clk_tiles_root {clk_tiles_west clk_tiles_east}} {
    if {[lindex $error 0] <= $tolerance} {
      break
    }
    set buffers [lmap name $group {$block findInst $name}]
    set best [list [[[lindex $buffers 0] getMaster] getName] $error]
    foreach master $sizes {
      foreach buffer $buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
      }
      estimate_parasitics -placement
      set trial [top_clock_htree_error $legs $views $targets]
      if {[lindex $trial 0] < [lindex $best 1 0]} {
        set best [list $master $trial]
      }
    }
    foreach buffer $buffers {
      $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    }
    lappend added "$group [lindex $best 0]"
    set error [lindex $best 1]
  }

  estimate_parasitics -placement
  set error [top_clock_htree_error $legs $views]
  utl::info FLW 925 [format "tile clock H: mean error %s ps by corner, changes: %s" \
    [join [lmap value [lrange $error 1 end] {format %+.1f $value}] " "] [join $added ", "]]
  return $added
}

# the tile's own insertion delay, midway between its early and late clock tree paths in the slow view
proc top_tile_latency {view} {
  set text [read [set channel [open $view]]]
  close $channel
  set latency {}
  foreach side {min max} {
    if {![regexp "pin\\(\"clk\"\\).*?timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
        $text -> value]} {
      utl::error FLW 920 "no $side clock tree path on the clk pin of $view"
    }
    lappend latency $value
  }
  return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2}]
}
