# the clock's arrival at pin, midway between early and late. The worst slack brings timing up to date first; a
# caller that reads many pins after one change may do that once itself and pass update 0, since each update walks
# every endpoint.
proc clock_tap_arrival {pin corner {update 1}} {
  if {$update} {
    sta::worst_slack_cmd max
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner && [string match "*clock prop*" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

proc clock_tap_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  utl::error FLW 912 "clock tap: [get_full_name $cell] has no pin $name"
}

proc clock_tap_registers {cell} {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set cells [concat \
    [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
    [get_fanout -from $outputs -flat -endpoints_only -only_cells]]
  set registers {}
  foreach other $cells {
    if {[string match SDFH* [get_property $other ref_name]]} {
      lappend registers $other
    }
  }
  return $registers
}

# the clock nets from a register up to the root, of the register's own polarity and outside every clock gate
proc clock_tap_trunk {iterm} {
  set trunk {}
  set inverted 0
  set net [$iterm getNet]
  while {1} {
    if {!$inverted} {
      lappend trunk $net
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return $trunk
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set trunk {}
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      utl::error FLW 910 "clock tap: [$driver getName] ($master) on the clock of [[$iterm getInst] getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# the mean clock arrival at the registers that a macro talks to, their count, and the register nearest its pin
proc clock_tap_registers_near {cell pin_x pin_y corner} {
  set registers [clock_tap_registers $cell]
  set total 0.0
  set nearest ""
  set nearest_distance ""
  foreach register $registers {
    set register_pin [clock_tap_pin $register CLK]
    set total [expr {$total + [clock_tap_arrival $register_pin $corner]}]
    lassign [[sta::sta_to_db_pin $register_pin] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [sta::sta_to_db_pin $register_pin]
      set nearest_distance $distance
    }
  }
  return [list [expr {$total / [llength $registers]}] [llength $registers] $nearest]
}

# hang a macro's clock pin on the register tree through a buffer of its own, from the trunk net that brings its clock
# closest to lead ahead of the mean arrival at the registers that it talks to
proc clock_tap_macro {cell lead corner buffer_master} {
  set block [ord::get_db_block]
  set name [get_full_name $cell]
  set clock_pin [clock_tap_pin $cell clk]
  set clock_iterm [sta::sta_to_db_pin $clock_pin]
  lassign [$clock_iterm getAvgXY] found pin_x pin_y

  lassign [clock_tap_registers_near $cell $pin_x $pin_y $corner] mean count nearest
  set target [expr {$mean - $lead}]

  set stem [regsub -all {[^A-Za-z0-9]+} $name _]
  set net [odb::dbNet_create $block ${stem}_clk_tap]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${stem}_clk_tap_buffer]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  [$buffer findITerm Y] connect $net
  $clock_iterm connect $net
  set buffer_input [$buffer findITerm A]

  set best ""
  foreach trunk_net [clock_tap_trunk $nearest] {
    $buffer_input connect $trunk_net
    estimate_parasitics -placement
    set arrival [clock_tap_arrival $clock_pin $corner]
    $buffer_input disconnect
    if {$arrival eq ""} {
      continue
    }
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best [list $trunk_net $arrival]
    }
  }
  $buffer_input connect [lindex $best 0]
  estimate_parasitics -placement
  utl::info FLW 911 [format "clock tap: %s on %s at %.1f ps, %.1f ps ahead of the mean of its %d registers (%.1f ps)" \
    $name [[lindex $best 0] getName] [lindex $best 1] [expr {$mean - [lindex $best 1]}] $count $mean]
}
