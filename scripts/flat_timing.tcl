set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set label "$design $mode $corner"

proc fail {message} {
  puts "FAIL flat timing $::label: $message"
  exit 1
}

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# inputs
set spefs $::env(FLAT_SPEF)
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC)]
foreach {master spef} $spefs {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file isfile $file]} {
    fail "$file does not exist"
  }
}
file mkdir $out/liberty

# liberty
# a clock gate held open by scan_en would pass no rising edge, because the falling arc's condition disables the
# default arc; the condition is dropped from a copy of each library, as the sign-off's timer view does
sta::suppress_msg_id 1212
foreach lib $::env(FLAT_LIBS) {
  if {[file extension $lib] eq ".lib"} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $pattern $text {\1} text]} {
      set lib $out/liberty/[file tail $lib]
      set channel [open $lib w]
      puts -nonewline $channel $text
      close $channel
    }
  }
  read_liberty $lib
}

# netlists and link
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {[catch {link_design $design} message] || !$message} {
  fail "link of $design failed: $message"
}
set unbound {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
    set master [get_property $inst ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      lappend unbound "[get_full_name $inst] ($master)"
    }
  }
}
if {[llength $unbound]} {
  fail "link left [llength $unbound] instances without a Liberty cell or netlist, such as [lrange $unbound 0 2]"
}
set sram_count [llength [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram_*" *]]

# parasitics
# an empty key is the top's own file, any other names a master whose every instance takes the file
proc read_parasitics {} {
  set ::annotated {}
  foreach {master spef} $::spefs {
    set channel [open $spef]
    set divider /
    while {[gets $channel line] >= 0 && ![string match {\*D_NET*} $line]} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
      }
    }
    close $channel
    sta::set_path_divider $divider
    if {$master eq ""} {
      read_spef $spef
      lappend ::annotated $::design
    } else {
      set copies [get_cells -hierarchical -quiet -filter "ref_name == $master" *]
      if {![llength $copies]} {
        fail "no instance of $master for $spef"
      }
      foreach copy $copies {
        read_spef -path [get_full_name $copy] $spef
        lappend ::annotated [get_full_name $copy]
      }
    }
    sta::set_path_divider /
  }
}
read_parasitics

# constraints of one mode, as sign-off reads them
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  fail "$::env(FLAT_SDC): $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# on-chip variation, the sign-off's figures whatever the SDC sets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set srams [get_lib_cells -quiet */fakeram_*]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# the constraints' loads reach the reduced nets only once the parasitics are read again
read_parasitics

# annotation
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set channel [open $out/annotation.txt w]
puts $channel $annotation
close $channel
set pattern {Found \d+ unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.}
if {![regexp $pattern $annotation -> drivers partial]} {
  fail "report_parasitic_annotation gave no driver counts, see $out/annotation.txt"
}
# a driver with nothing to drive, such as a clock tree's dummy load, has no net to annotate
set unannotated 0
foreach name [split [string trim $drivers] \n] {
  set pin [get_pins -quiet [string trim $name]]
  if {$pin eq ""} {
    incr unannotated
    continue
  }
  set net [$pin net]
  if {$net ne "NULL" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    incr unannotated
  }
}
if {$unannotated || $partial} {
  fail "$unannotated unannotated and $partial partially annotated drivers with loads, see $out/annotation.txt"
}

# unclocked registers and unconstrained endpoints
# the timer also lists an endpoint that only a set_max_delay bounds, such as a reset synchronizer's first stage or
# a chain's first scan input in func, so an endpoint with any constrained path is left out
set loose {}
set constant {}
set kinds {}
foreach finding [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  set kind [lindex $finding 0]
  regexp {There are \d+ ([^.]*)} $kind -> kind
  foreach name [lrange $finding 1 end] {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [string match "*endpoint*" $kind] && [llength [find_timing_paths -to $pin -path_delay min_max]]} {
      continue
    }
    # a spare flip-flop's clock pin is tied, so it is a register that no clock can reach
    if {$pin ne "" && [string match "*unclocked*" $kind] && [sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend constant $name
      continue
    }
    lappend loose $name
    dict incr kinds $kind
  }
}
set channel [open $out/unconstrained.txt w]
puts $channel [join $loose \n]
close $channel
if {[llength $constant]} {
  puts "flat timing $label: [llength $constant] register clock pins held constant, such as [lindex $constant 0]"
}
if {[llength $loose]} {
  set counts [join [lmap {kind count} $kinds {string cat $count " " $kind}] ", "]
  fail "$counts, such as [join [lrange $loose 0 2] {, }], see $out/unconstrained.txt"
}

# slack and worst paths
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set paths [captured {report_checks -path_delay min_max -format full_clock_expanded -fields {slew cap fanout} -digits 1}]
set channel [open $out/paths.txt w]
puts $channel $paths
close $channel
puts $paths
if {abs($setup) > 1e20 || abs($hold) > 1e20} {
  fail "no constrained path for setup or hold"
}

# worst hold through each hardened copy's inputs, which the top carries
set copy_holds {}
foreach copy $annotated {
  if {$copy eq $design} {
    continue
  }
  set pins [get_pins -quiet -of_objects [get_cells $copy] -filter "direction == input"]
  set through [find_timing_paths -through $pins -path_delay min -group_path_count 1]
  if {![llength $through]} {
    fail "no hold path through the inputs of $copy"
  }
  set path [lindex $through 0]
  set copy_hold [get_property $path slack]
  puts [format "HOLD AT INPUTS flat timing %s %s: %+.1f ps, %s to %s" $label $copy $copy_hold \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$copy_hold < 0} {
    lappend copy_holds $copy
  }
}

set figures [format "setup %+.1f ps, hold %+.1f ps, parasitics on %s" $setup $hold [join $annotated ", "]]
if {$sram_count} {
  append figures "; estimate, the SRAM Liberty is typical only"
}
if {$setup < 0 || $hold < 0 || [llength $copy_holds]} {
  fail "negative slack: $figures"
}
puts "PASS flat timing $label: $figures"
exit 0
