# one corner a session: with several loaded, every model takes the slow clock-to-output, which hides hold at the top
set corner $::env(TILE_VIEW_CORNER)
set views $::env(TILE_VIEW_DIR)
set kit $::env([dict get {slow WC typical TC fast BC} $corner]_NLDM_LIB_FILES)
foreach lib [concat $kit $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# the flow's constraints without set_driving_cell, which write_timing_model would count into every arc
set ::env(TSE_TIMING_MODEL) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

# the clock pin's slew from the top's H, which the model's scalar arcs can't take from the top
set_input_transition $::env(TILE_CLOCK_SLEW_[string toupper $::env(TILE_VIEW_SUFFIX)]) [get_ports clk]

set model $views/tse_tile_$::env(TILE_VIEW_SUFFIX).lib
write_timing_model -library_name tse_tile_$::env(TILE_VIEW_SUFFIX) $model

# write_timing_model leaves out set_timing_derate, which the top can't apply to a constraint arc, and writes each
# constraint for an ideal input edge, which reads hold at the top up to 8 ps pessimistic. Each input's setup and hold
# constraints are therefore timed again with the derates at several input slews and written over the model's own as
# tables of the input's transition. The launch time cancels out, and the uncertainty is the top's to add.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set slews $::env(TILE_VIEW_INPUT_SLEWS)
set constraints [dict create]
foreach slew $slews {
  set_input_transition $slew [all_inputs -no_clocks]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {check delay} {hold_rising min setup_rising max} {
        foreach path [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 20 -endpoint_path_count 1] {
          if {[string first / [get_full_name [get_property $path endpoint]]] < 0} {
            continue
          }
          set launch [get_property [lindex [get_property $path points] 0] arrival]
          set slack [get_property $path slack]
          if {$check eq "hold_rising"} {
            dict lappend constraints $name,$check,$edge [expr {$launch - $slack}]
          } else {
            set period [get_property [get_property $path endpoint_clock] period]
            dict lappend constraints $name,$check,$edge [expr {$period - $launch - $slack}]
          }
          break
        }
      }
    }
  }
}

set channel [open $model]
set lines [split [read $channel] \n]
close $channel
set index [join $slews ", "]
set pin ""
set check ""
set key ""
set replaced 0
set text {}
foreach line $lines {
  if {[regexp {^\s*lu_table_template} $line] && !$replaced} {
    lappend text "  lu_table_template(input_transition) \{" "    variable_1 : constrained_pin_transition;" \
      "    index_1(\"$index\");" "  \}"
    incr replaced
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (\w+);} $line -> check]} {
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]
      && [dict exists $constraints $pin,$check,$edge]} {
    set key $pin,$check,$edge
    set values [dict get $constraints $key]
    if {[llength $values] != [llength $slews]} {
      utl::error FLW 961 "$key has [llength $values] constraints for [llength $slews] input slews"
    }
    set line "$indent${edge}_constraint(input_transition) \{"
    lappend text $line "$indent  index_1(\"$index\");"
    continue
  } elseif {$key ne "" && [regexp {^(\s*values\(")[-0-9.eE+]+("\);)$} $line -> head tail]} {
    set line $head[join [lmap value [dict get $constraints $key] {format %.5f $value}] ", "]$tail
    set key ""
    incr replaced
  }
  lappend text $line
}
set channel [open $model w]
puts -nonewline $channel [join $text \n]
close $channel
utl::info FLW 960 "[expr {$replaced - 1}] setup and hold constraints of [llength [all_inputs -no_clocks]] inputs timed with the derates at input slews of $index ps"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tse_tile.lef
}
