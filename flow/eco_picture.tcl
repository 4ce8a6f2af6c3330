set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set prefix $::env(PICTURE_PREFIX)
set block [ord::get_db_block]

# The changed cells are highlighted, on the whole die and in a close view of each group. The script needs
# the GUI's highlight, so it runs under openroad -gui with an offscreen display.
set marked {}
foreach pattern $::env(PICTURE_MARK) {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend marked $inst
    }
  }
}
if {![llength $marked]} {
  puts "Error: no instance matches $::env(PICTURE_MARK)"
  exit 1
}
foreach inst $marked {
  gui::highlight_inst [$inst getName] 0
}

set groups {}
foreach inst $marked {
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  set key [expr {int($x / 20)}],[expr {int($y / 20)}]
  dict lappend groups $key [list $x $y]
}
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
save_image -area [list 0 0 $width $height] -resolution [expr {$height / 850.0}] ${prefix}_marked.png

# a large change gets close views of its four largest groups only
if {[dict size $groups] > 4} {
  set largest [lrange [lsort -integer -decreasing -index 1 [lmap {key points} $groups {list $key [llength $points]}]] 0 3]
  set groups [dict create {*}[concat {*}[lmap entry $largest {list [lindex $entry 0] [dict get $groups [lindex $entry 0]]}]]]
}
set index 0
dict for {key points} $groups {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - 8}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - 8}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + 10}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + 10}]
  save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.02 ${prefix}_marked_$index.png
  puts "picture: ${prefix}_marked_$index.png shows [llength $points] changed cells near ([format %.1f $x0], [format %.1f $y0])"
  incr index
}
exit
