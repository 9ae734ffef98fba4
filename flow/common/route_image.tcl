read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set x0 [ord::dbu_to_microns [$die xMin]]
set y0 [ord::dbu_to_microns [$die yMin]]
set x1 [ord::dbu_to_microns [$die xMax]]
set y1 [ord::dbu_to_microns [$die yMax]]
set resolution $::env(IMAGE_RESOLUTION)

# routed view: macros, signal and clock wires, without supply straps or fill
set options {}
foreach {control visible} {
  Nets/Power false
  Nets/Ground false
  Instances/Physical/* false
  Misc/Scale\ bar true
} {
  lappend options -display_option [list $control $visible]
}
save_image -area [list $x0 $y0 $x1 $y1] -resolution $resolution {*}$options $::env(IMAGE)

# spare islands as ImageMagick rectangles in the picture's pixels, for the convert step to outline
set islands [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} {
    continue
  }
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $islands $island]} {
    lassign [dict get $islands $island] left bottom right top
    set edges [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  }
  dict set islands $island $edges
}
set marks {}
dict for {island edges} $islands {
  lassign [lmap value $edges {ord::dbu_to_microns $value}] left bottom right top
  lappend marks [format "rectangle %d,%d %d,%d" [expr {round(($left - $x0) / $resolution) - 4}] \
    [expr {round(($y1 - $top) / $resolution) - 4}] [expr {round(($right - $x0) / $resolution) + 4}] \
    [expr {round(($y1 - $bottom) / $resolution) + 4}]]
}
set channel [open $::env(IMAGE_MARKS) w]
puts $channel [join $marks " "]
close $channel
utl::info FLW 970 "[dict size $islands] spare islands outlined"
