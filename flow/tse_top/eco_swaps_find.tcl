# Threshold-voltage swaps on the routed top, chosen on its extracted wires at both corners: first the tile clock H's
# buffers, so that each tile's clock pin lands on its target at SS and at FF, then each SRAM clock tap's buffers
# against its lead, then the data cells of the setup paths under the margin at SS, then those of the hold paths
# under the hold ECO's margin at FF. A flavour of one cell has the same footprint and pins as another, so a swap
# needs no placement and no routing, and the extraction stays valid. This session writes the swaps, one a line, and changes
# nothing: the router must not run with the extraction in the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_7_swaps.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_7_swaps.spef
}
source $::env(TOP_FLOW)/clock_taps.tcl
set block [ord::get_db_block]
set swaps {}

# the same cell in another flavour, or "" where the kit has none
proc eco_flavour {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem]} {
    return ""
  }
  set other $stem$flavour
  if {[[ord::get_db] findMaster $other] eq "NULL"} {
    return ""
  }
  return $other
}

proc eco_swap {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# tile clock pins
# Each pin's error is its arrival less its target: the mean arrival at the top registers that talk to the tile, less
# the tile's own insertion delay in its view of that corner (as in the clock tree step, design review R36 and R37).
set views [list slow [top_tile_latency $::env(TILE_VIEWS)/tse_tile_ss.lib] \
  fast [top_tile_latency $::env(TILE_VIEWS)/tse_tile_ff.lib]]
set legs {}
foreach tile [get_cells -hierarchical -filter "ref_name == tse_tile"] {
  set registers [lmap register [clock_tap_registers $tile] {clock_tap_pin $register CLK}]
  lappend legs [list [get_full_name $tile] [clock_tap_pin $tile clk] $registers]
}

# every pin's error at each corner, and the largest of them in size; the targets are timed again each time, since
# the delays ahead of the registers' tree are swapped too
proc eco_pin_errors {legs views} {
  sta::worst_slack_cmd max
  set errors {}
  set worst 0
  foreach leg $legs {
    lassign $leg name pin registers
    foreach {corner latency} $views {
      set sum 0.0
      foreach register $registers {
        set sum [expr {$sum + [clock_tap_arrival $register $corner 0]}]
      }
      set error [expr {[clock_tap_arrival $pin $corner 0] - ($sum / [llength $registers] - $latency)}]
      lappend errors $name $corner $error
      set worst [expr {max($worst, abs($error))}]
    }
  }
  return [list $worst $errors]
}

proc eco_pin_report {id text errors} {
  utl::info FLW $id "$text: [join [lmap {name corner error} $errors {format {%s %s %+.1f} $name $corner $error}] {, }]"
}

lassign [eco_pin_errors $legs $views] worst errors
eco_pin_report 941 "tile clock pins against target, as routed (ps)" $errors

# The swaps in groups that move the pins together: each common buffer of the H alone, each delay that the clock
# tree step put ahead of the H or of the registers' tree (these move every pin's target), then each side's branch
# buffer with its repeaters, so that the sides can part. Every swap makes its cells faster at SS by 2.5 to 3.3 times
# what it gains at FF (run 19's trial with an RVT H), so no single swap suits both corners: each group's flavours are
# timed alone, every combination of them is predicted from the sum of their moves, and the best predicted
# combinations are timed in full; the one with the smallest worst error stays, or none if none is better than the
# clock as routed.
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_(tiles_(feed|root)|tiles_delay_|registers_delay_)} $name]} {
    lappend groups [list $inst]
  }
}
foreach side {west east} {
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp "^clk_tiles_${side}(_repeater_\[0-9\]+)?$" [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members]} {
    lappend groups $members
  }
}
if {[llength $groups] < 4} {
  utl::error FLW 940 "ECO: the tile clock H has [llength $groups] buffer groups, at least 4 expected"
}

proc eco_group_set {group master} {
  foreach inst $group {
    eco_swap $inst $master
  }
}

# each group's choices: its master as routed, with no move, then each other flavour with its move on every error
set base_worst $worst
set base [lmap {name corner error} $errors {set error}]
set choices {}
foreach group $groups {
  set current [[[lindex $group 0] getMaster] getName]
  set options [list [list $current [lmap error $base {expr 0.0}]]]
  foreach flavour {L R SL} {
    set master [eco_flavour $current $flavour]
    if {$master eq "" || $master eq $current} {
      continue
    }
    eco_group_set $group $master
    lassign [eco_pin_errors $legs $views] trial trial_errors
    eco_pin_report 950 "alone: [[lindex $group 0] getName] as $master" $trial_errors
    lappend options [list $master [lmap {name corner error} $trial_errors value $base {expr {$error - $value}}]]
  }
  eco_group_set $group $current
  lappend choices $options
}

# every combination of the groups' options, predicted from the sum of their moves, best first: each entry is the
# masters and the largest predicted error in size
proc eco_predict {base choices} {
  set predicted [list [list {} [lmap error $base {expr 0.0}]]]
  foreach options $choices {
    set grown {}
    foreach partial $predicted {
      lassign $partial masters sum
      foreach option $options {
        lassign $option master move
        lappend grown [list [concat $masters [list $master]] [lmap a $sum b $move {expr {$a + $b}}]]
      }
    }
    set predicted $grown
  }
  return [lsort -real -index 1 [lmap entry $predicted {
    lassign $entry masters move
    list $masters [tcl::mathfunc::max {*}[lmap value $base delta $move {expr {abs($value + $delta)}}]]
  }]]
}

set ranked [eco_predict $base $choices]
utl::info FLW 951 [format "ECO: %d combinations of the H's flavours predicted, best %.1f ps" [llength $ranked] \
  [lindex $ranked 0 1]]

# the best predicted, timed in full
set best [list {} $base_worst]
foreach entry [lrange $ranked 0 [expr {$::env(TOP_ECO_PIN_TRIALS) - 1}]] {
  lassign $entry masters worst_predicted
  foreach group $groups master $masters {
    eco_group_set $group $master
  }
  lassign [eco_pin_errors $legs $views] trial trial_errors
  utl::info FLW 952 [format "ECO: %s predicted %.1f ps, timed %.1f ps" [join $masters " "] $worst_predicted $trial]
  if {$trial < [lindex $best 1] - 0.05} {
    set best [list $masters $trial]
  }
}
set index 0
foreach group $groups options $choices {
  set master [lindex $options 0 0]
  if {[llength [lindex $best 0]]} {
    set master [lindex $best 0 $index]
  }
  incr index
  eco_group_set $group $master
  if {$master ne [lindex $options 0 0]} {
    utl::info FLW 942 "ECO: [join [lmap inst $group {$inst getName}] { }] to $master"
  }
}
foreach group $groups {
  foreach inst $group {
    lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
  }
}
lassign [eco_pin_errors $legs $views] worst errors
eco_pin_report 943 "tile clock pins against target, after the swaps (ps)" $errors

# sram clock taps
# Each SRAM's tap buffer and repeaters clock nothing else, so each tap is swapped alone, after the H, whose delays
# ahead of the register tree move a tap and its registers alike. The lead is measured against the mean arrival at
# the registers that the SRAM talks to, at both corners. As with the H, each cell's flavours are timed alone, every
# combination is predicted from the sum of their moves, and the best predicted are timed in full.
set leads [list slow $::env(TOP_SRAM_CLOCK_LEAD) fast $::env(TOP_SRAM_CLOCK_LEAD_FAST)]

proc eco_tap_errors {pin means leads} {
  sta::worst_slack_cmd max
  set errors {}
  foreach {corner lead} $leads {
    lappend errors [expr {[dict get $means $corner] - [clock_tap_arrival $pin $corner 0] - $lead}]
  }
  return $errors
}

proc eco_tap_report {id text name leads errors} {
  set values [lmap {corner lead} $leads error $errors {format {%s %+.1f} $corner $error}]
  utl::info FLW $id "$text: $name [join $values {, }]"
}

foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram_256x*"] {
  set name [get_full_name $sram]
  set stem [regsub -all {[^A-Za-z0-9]+} $name _]
  set members [list [$block findInst ${stem}_clk_tap_buffer]]
  if {[lindex $members 0] eq "NULL"} {
    continue
  }
  for {set index 0} {[set repeater [$block findInst ${stem}_clk_tap_repeater_$index]] ne "NULL"} {incr index} {
    lappend members $repeater
  }
  set pin [clock_tap_pin $sram clk]
  set registers [clock_tap_registers $sram]
  set means [dict create]
  foreach {corner lead} $leads {
    set times {}
    foreach register $registers {
      set arrival [clock_tap_arrival [clock_tap_pin $register CLK] $corner 0]
      if {$arrival ne ""} {
        lappend times $arrival
      }
    }
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set base [eco_tap_errors $pin $means $leads]
  eco_tap_report 954 "sram clock tap lead against target, as routed (ps)" $name $leads $base

  set choices {}
  foreach inst $members {
    set current [[$inst getMaster] getName]
    set options [list [list $current [lmap error $base {expr 0.0}]]]
    foreach flavour {L R SL} {
      set master [eco_flavour $current $flavour]
      if {$master eq "" || $master eq $current} {
        continue
      }
      eco_swap $inst $master
      set trial [eco_tap_errors $pin $means $leads]
      lappend options [list $master [lmap error $trial value $base {expr {$error - $value}}]]
    }
    eco_swap $inst $current
    lappend choices $options
  }

  set ranked [eco_predict $base $choices]

  set best [list [lmap inst $members {[$inst getMaster] getName}] \
    [tcl::mathfunc::max {*}[lmap value $base {expr {abs($value)}}]]]
  foreach entry [lrange $ranked 0 [expr {$::env(TOP_ECO_PIN_TRIALS) - 1}]] {
    lassign $entry masters worst_predicted
    foreach inst $members master $masters {
      eco_swap $inst $master
    }
    set trial [tcl::mathfunc::max {*}[lmap value [eco_tap_errors $pin $means $leads] {expr {abs($value)}}]]
    utl::info FLW 956 [format "ECO: %s tap %s predicted %.1f ps, timed %.1f ps" $name [join $masters " "] \
      $worst_predicted $trial]
    if {$trial < [lindex $best 1] - 0.05} {
      set best [list $masters $trial]
    }
  }
  foreach inst $members master [lindex $best 0] options $choices {
    eco_swap $inst $master
    if {$master ne [lindex $options 0 0]} {
      utl::info FLW 942 "ECO: [$inst getName] to $master"
    }
    lappend swaps [list [$inst getName] $master]
  }
  eco_tap_report 955 "sram clock tap lead against target, after the swaps (ps)" $name $leads \
    [eco_tap_errors $pin $means $leads]
}

# a data cell that can take the flavour next: registers, macros and the clock network keep their cells
proc eco_data_cell {inst master net next} {
  return [expr {$next ne "" && ![regexp {^(SDF|DFF|DLL|DHL|ICG)} $master] && ![[$inst getMaster] isBlock] &&
    $net ne "NULL" && [$net getSigType] ne "CLOCK" && [eco_flavour $master $next] ne ""}]
}

# each chosen cell to its new master, kept in the swap list
proc eco_apply {chosen} {
  global swaps
  dict for {name choice} $chosen {
    lassign $choice inst master
    eco_swap $inst $master
    lappend swaps [list $name $master]
  }
  return [dict size $chosen]
}

# setup at SS
# On each path under the margin, the data cell of the largest delay that has a faster flavour takes it, a cell a path
# and round, until no path is under the margin or none has a cell left to swap.
set margin [sta::time_sta_ui [expr {$::env(TOP_ECO_SETUP_MARGIN) * 1e-12}]]
set faster {R L L SL SL ""}
set setup_swaps 0
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $margin]
  if {![llength $paths]} {
    break
  }
  set chosen [dict create]
  foreach path $paths {
    set best ""
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set inst [sta::sta_to_db_inst $cell]
        set flavour [regsub {^.*_ASAP7_75t_} $master {}]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[dict exists $faster $flavour] && [eco_data_cell $inst $master $net [dict get $faster $flavour]]} {
          set next [dict get $faster $flavour]
          set delay [expr {$arrival - $previous}]
          if {$best eq "" || $delay > [lindex $best 1]} {
            set best [list $inst $delay [eco_flavour $master $next]]
          }
        }
      }
      set previous $arrival
    }
    if {$best ne ""} {
      dict set chosen [[lindex $best 0] getName] [list [lindex $best 0] [lindex $best 2]]
    }
  }
  if {![dict size $chosen]} {
    break
  }
  incr setup_swaps [eco_apply $chosen]
  utl::info FLW 944 [format "ECO: setup round %d, %d paths under %s ps at SS, %d cells swapped" $round \
    [llength $paths] $::env(TOP_ECO_SETUP_MARGIN) [dict size $chosen]]
}
set left [llength [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 \
  -slack_max $margin]]
utl::info FLW 945 [format "ECO: %d setup swaps; worst setup at SS %.1f ps, %d endpoints left under the margin" \
  $setup_swaps [expr {[sta::time_ui_sta [sta::worst_slack -max -corner slow]] * 1e12}] $left]

# hold at FF
# On each path under the hold ECO's margin at FF, the data cell nearest the endpoint that has a slower flavour and
# 40 ps of setup at SS takes it, a cell a path and round, so that the hold ECO, which adds buffers and routes again,
# is left little or nothing.
set hold_margin [sta::time_sta_ui [expr {$::env(TOP_ECO_HOLD_MARGIN) * 1e-12}]]
set setup_room [sta::time_sta_ui 40e-12]
set slower {SL L L R R ""}
set hold_swaps 0
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  if {![llength $paths]} {
    break
  }
  # each path's output pins, endpoint last, read before any other query, which would free the paths
  set outputs {}
  foreach path $paths {
    lappend outputs [lmap point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set pin
    }]
  }
  set chosen [dict create]
  foreach pins $outputs {
    set best ""
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set inst [sta::sta_to_db_inst $cell]
      set flavour [regsub {^.*_ASAP7_75t_} $master {}]
      if {![dict exists $slower $flavour]} {
        continue
      }
      set next [dict get $slower $flavour]
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {[eco_data_cell $inst $master $net $next] && [get_property $pin slack_max] >= $setup_room} {
        set best [list $inst [eco_flavour $master $next]]
      }
    }
    if {$best ne ""} {
      dict set chosen [[lindex $best 0] getName] $best
    }
  }
  if {![dict size $chosen]} {
    break
  }
  incr hold_swaps [eco_apply $chosen]
  utl::info FLW 953 [format "ECO: hold round %d, %d paths under %s ps at FF, %d cells swapped" $round \
    [llength $paths] $::env(TOP_ECO_HOLD_MARGIN) [dict size $chosen]]
}
set left [llength [find_timing_paths -path_delay min -corner fast -group_path_count 10000 -endpoint_path_count 1 \
  -slack_max $hold_margin]]
utl::info FLW 946 [format "ECO: %d hold swaps; worst hold at FF %.1f ps, %d endpoints left under %s ps; worst setup at SS %.1f ps" \
  $hold_swaps [expr {[sta::time_ui_sta [sta::worst_slack -min -corner fast]] * 1e12}] $left \
  $::env(TOP_ECO_HOLD_MARGIN) [expr {[sta::time_ui_sta [sta::worst_slack -max -corner slow]] * 1e12}]]

set channel [open $::env(TOP_ECO_SWAPS) w]
foreach swap $swaps {
  puts $channel $swap
}
close $channel
