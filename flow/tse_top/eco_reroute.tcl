# cells and places before an edit, then the routed database opened for one
proc eco_begin {} {
  set ::eco_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
}

# every net of a new, resized or moved cell is routed again, then fill and supply connections
proc eco_reroute {stem} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_before $name] &&
        [dict get $::eco_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 931 "[dict size $changed] nets routed again"
  global_route -end_incremental

  # Kept wires of nets with a non-default rule (the clock tree's) are routed under the default rule and get their rule
  # back afterwards. The router reads such a wire back without the tapering that it gave the vias and stubs at the
  # pins, then holds them to double spacing against the rails and can't repair them (run 20: 288 markers).
  set rules [dict create]
  if {[dict size $changed] > 0} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        dict set rules $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
      }
    }
    utl::info FLW 934 "ECO: [dict size $rules] kept wires of nets with a non-default rule routed under the default rule"
  }

  # the router can stop on a pin of an untouched net that the moved cells left without an access point (DRT-1231):
  # those nets lose their wires too, and routing starts again. With no net changed, the routing stands as it was.
  for {set attempt 1} {[dict size $changed] > 0} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -or_seed $::env(OR_SEED) \
      -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$attempt == 3 || [llength $pins] == 0} {
      error $message
    }
    global_route -start_incremental
    foreach {line pin} $pins {
      set split [string last / $pin]
      set name [string range $pin 0 [expr {$split - 1}]]
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {\\ ""} $name]]
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[dict exists $rules $net]} {
        $net setNonDefaultRule [dict get $rules $net]
        dict unset rules $net
      }
      utl::info FLW 932 "ECO: [$net getName] routed again for $pin, which had no access point"
    }
    global_route -end_incremental
  }
  dict for {net rule} $rules {
    $net setNonDefaultRule $rule
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
