# Worst setup path at SS into each stage of a placed or routed database, for a trial or a run record.
# STAGE_DB: database; STAGE_SDC: constraints (read in mode func); STAGE_SPEF: parasitics and propagated clocks, or
# empty for the placement estimate, with ideal clocks unless STAGE_PROPAGATED is 1; STAGE_LIBS: extra Liberty files; STAGE_TABLE: file of lines "name side pattern", where side is
# from or to and pattern a regular expression on the start or end pin's full name, or clocks for paths between
# different clocks;
# STAGE_OUT: the table written, one line a stage with the worst slack in ps (get_property gives user units), the
# count of failing endpoints and the path.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach lib $::env(STAGE_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(STAGE_DB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(STAGE_SDC)
if {$::env(STAGE_SPEF) ne ""} {
  # a routed database: its clock tree is timed as built
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(STAGE_SPEF)
} else {
  # a database with its clock tree built is timed on it, on estimated wires
  if {[info exists ::env(STAGE_PROPAGATED)] && $::env(STAGE_PROPAGATED)} {
    set_propagated_clock [all_clocks]
  }
  if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(SET_RC_TCL)
  }
  estimate_parasitics -placement
}

# every endpoint's worst path at SS, once
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max 1e30]
puts "[llength $ends] endpoints timed"

set table {}
set channel [open $::env(STAGE_TABLE) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 3} {
    error "stage table: unparsed line '$line'"
  }
  lappend table $line
}
close $channel

set out [open $::env(STAGE_OUT) w]
puts $out [format "%-28s %9s %7s  %s" stage "worst_ps" failing "start -> end"]
foreach entry $table {
  lassign $entry name side pattern
  set worst ""
  set failing 0
  foreach path $ends {
    if {$side eq "clocks"} {
      set from [get_property $path startpoint_clock]
      set to [get_property $path endpoint_clock]
      # an unclocked start or end (a bounded input, an asynchronous path) has no clock object
      if {$from in {"" NULL} || $to in {"" NULL} || [get_name $from] eq [get_name $to]} {
        continue
      }
    } else {
      set point [get_full_name [get_property $path [expr {$side eq "from" ? "startpoint" : "endpoint"}]]]
      if {![regexp -- $pattern $point]} {
        continue
      }
    }
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    puts $out [format "%-28s %9s %7s  no path" $name - -]
    continue
  }
  puts $out [format "%-28s %9.1f %7d  %s -> %s" $name [get_property $worst slack] $failing \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $out
puts [exec cat $::env(STAGE_OUT)]
