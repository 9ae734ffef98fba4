source [file dirname [info script]]/../../flow/common/route_image.tcl

# spares that the change uses, each outlined on its own
source [file dirname [info script]]/read_views.tcl
set used [used_spares $::env(IMAGE_USED)]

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
