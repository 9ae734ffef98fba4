# The hold buffers of a routed database, each classed by the path that it repairs, and the hold slack of every timed
# endpoint under HOLD_SLACK_LIMIT ps, in one mode (SIGNOFF_MODE) with the corners of CORNERS loaded, on the SPEF in
# HOLD_SPEF or, where that is empty, on the global route's estimate from the guides in HOLD_GUIDES or else on the
# placement estimates that the flow repairs on. Writes HOLD_OUT, one line
# a hold buffer ("buffer") and one an endpoint ("endpoint"); scripts/hold_classes.py tabulates them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_DB)
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(SET_RC_TCL)
}
source [file dirname [info script]]/../flow/common/clock_tap.tcl

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
if {$::env(HOLD_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HOLD_SPEF)
  }
  set wires extracted
} elseif {[info exists ::env(HOLD_GUIDES)] && $::env(HOLD_GUIDES) ne ""} {
  # the global route's estimate, from the route guides that the global route stage wrote
  read_guides $::env(HOLD_GUIDES)
  estimate_parasitics -global_routing
  set wires global_route
} else {
  estimate_parasitics -placement
  set wires estimated
}
set corner [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]

proc hold_is_buffer {inst} {
  return [regexp {^hold[0-9]+$|^eco_hold_buffer_} [$inst getName]]
}

proc hold_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return ""
}

# the pin that a signal comes from, past hold buffers and past the repair buffers ahead of them
proc hold_origin {net} {
  for {set depth 0} {$depth < 24} {incr depth} {
    set driver [hold_driver $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc hold_pin_name {term} {
  if {$term eq ""} {
    return "-"
  }
  if {[string match "*dbBTerm*" $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# what an endpoint and its source are: flip-flop data or scan input, a macro's pin, a port
proc hold_kind {term} {
  if {$term eq ""} {
    return none
  }
  if {[string match "*dbBTerm*" $term]} {
    return port
  }
  set master [[$term getInst] getMaster]
  set name [$master getName]
  set pin [[$term getMTerm] getName]
  if {[string match fakeram* $name]} {
    return sram
  }
  if {[$master isBlock]} {
    return [expr {[string match scan_* $pin] ? "block_scan" : "block"}]
  }
  if {[string match SDFH* $name]} {
    return [dict get {SI flop_si SE flop_se D flop_d QN flop_q CLK flop_clk} $pin]
  }
  if {[regexp {^(DFF|DLL|DHL|ASYNC)} $name]} {
    return [expr {[$term isOutputSignal] ? "flop_q" : "flop_d"}]
  }
  return logic
}

proc hold_class {sink source} {
  set to [hold_kind $sink]
  set from [hold_kind $source]
  switch -- $to {
    flop_si - block_scan {
      return chain
    }
    flop_se {
      return scan_enable
    }
    sram {
      return sram_input
    }
    block {
      return [expr {$from eq "block" ? "block_to_block" : "to_block"}]
    }
    port {
      return to_output_port
    }
  }
  switch -- $from {
    block {
      return from_block
    }
    sram {
      return from_sram
    }
    port {
      return from_input_port
    }
  }
  return functional
}

# the clock buffers above a clock pin, from the leaf up
proc hold_clock_path {iterm} {
  set path {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [hold_driver $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      break
    }
    set inst [$driver getInst]
    lappend path [$inst getName]
    set master [[$inst getMaster] getName]
    set iterm [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $path
}

proc hold_clock_pin {term} {
  if {$term eq "" || [string match "*dbBTerm*" $term]} {
    return ""
  }
  set inst [$term getInst]
  foreach name {CLK clk} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  return ""
}

# launch and capture clock arrivals and the levels from each leaf to the buffer where their clock paths part
proc hold_clocks {source sink corner} {
  set launch [hold_clock_pin $source]
  set capture [hold_clock_pin $sink]
  if {$launch eq "" || $capture eq ""} {
    return "- - - - -"
  }
  set times {}
  foreach pin [list $launch $capture] {
    set arrival [clock_tap_arrival [get_pins [hold_pin_name $pin]] $corner]
    lappend times [expr {$arrival eq "" ? "-" : [format %.1f $arrival]}]
  }
  set launch_path [hold_clock_path $launch]
  set capture_path [hold_clock_path $capture]
  set part -
  set launch_levels -
  set capture_levels -
  foreach name $launch_path {
    set index [lsearch -exact $capture_path $name]
    if {$index >= 0} {
      set part $name
      set launch_levels [lsearch -exact $launch_path $name]
      set capture_levels $index
      break
    }
  }
  return [list {*}$times $launch_levels $capture_levels $part]
}

set channel [open $::env(HOLD_OUT) w]
puts $channel "# mode $::env(SIGNOFF_MODE) corner $corner wires $wires db $::env(HOLD_DB)"

# hold buffers with everything downstream of them up to the first pin that is not a hold buffer's
set endpoints [dict create]
set count 0
foreach inst [$block getInsts] {
  if {![hold_is_buffer $inst]} {
    continue
  }
  incr count
  set source [hold_origin [[$inst findITerm A] getNet]]
  set sinks {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[hold_is_buffer [$iterm getInst]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks $bterm
    }
  }
  set classes {}
  set sink_names {}
  foreach sink $sinks {
    set class [hold_class $sink $source]
    if {$class ni $classes} {
      lappend classes $class
    }
    lappend sink_names [hold_pin_name $sink]
    dict set endpoints [string map {\\ {}} [hold_pin_name $sink]] 1
  }
  set clocks "- - - - -"
  if {[llength $classes] == 1 && $classes eq "chain" && [llength $sinks] == 1} {
    set clocks [hold_clocks $source [lindex $sinks 0] $corner]
  }
  puts $channel [join [list buffer [$inst getName] [[$inst getMaster] getName] [join $classes +] \
    [hold_pin_name $source] [join $sink_names ,] {*}$clocks] "\t"]
}

# every timed endpoint under the limit, with its class
set limit [sta::time_sta_ui [expr {$::env(HOLD_SLACK_LIMIT) * 1e-12}]]
set found [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set slack [expr {[sta::time_ui_sta [get_property $path slack]] * 1e12}]
  if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
    dict set found $name [list $slack $pin]
  }
}
dict for {name item} $found {
  lassign $item slack pin
  if {[get_property $pin is_port]} {
    set term [$block findBTerm $name]
  } else {
    set term [sta::sta_to_db_pin $pin]
  }
  set source [hold_origin [$term getNet]]
  set class [hold_class $term $source]
  # for a chain connection, the clock levels from the farther leaf up to where the two clock paths part
  set levels -
  if {$class eq "chain"} {
    set launch [hold_clock_pin $source]
    set capture [hold_clock_pin $term]
    if {$launch ne "" && $capture ne ""} {
      set capture_path [hold_clock_path $capture]
      set index 0
      foreach buffer [hold_clock_path $launch] {
        set other [lsearch -exact $capture_path $buffer]
        if {$other >= 0} {
          set levels [expr {max($index, $other)}]
          break
        }
        incr index
      }
    }
  }
  puts $channel [join [list endpoint $name [format %.2f $slack] $class \
    [expr {[dict exists $endpoints $name] ? "buffered" : "bare"}] $levels] "\t"]
}
puts $channel "# end"
close $channel
utl::info FLW 975 "hold classes: $count hold buffers, [dict size $found] endpoints under $::env(HOLD_SLACK_LIMIT) ps ($::env(SIGNOFF_MODE), $corner, $wires)"
