source [file dirname [info script]]/../../flow/common/route_image.tcl

# spares that the change uses, each outlined on its own
set channel [open $::env(IMAGE_USED)]
set used {}
foreach line [lrange [split [read $channel] "\n"] 1 end] {
  set name [lindex [split $line "\t"] 0]
  if {$name ne "" && [lsearch -exact $used $name] < 0} {
    lappend used $name
  }
}
close $channel

set marks {}
foreach name $used {
  set box [[$block findInst $name] getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] \
    left bottom right top
  lappend marks [format "rectangle %d,%d %d,%d" [expr {round(($left - $x0) / $resolution) - 2}] \
    [expr {round(($y1 - $top) / $resolution) - 2}] [expr {round(($right - $x0) / $resolution) + 2}] \
    [expr {round(($y1 - $bottom) / $resolution) + 2}]]
}
set channel [open $::env(IMAGE_USED_MARKS) w]
puts $channel [join $marks " "]
close $channel
utl::info FLW 971 "[llength $used] used spares outlined"
