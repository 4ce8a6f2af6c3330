set platform $::env(PLATFORM_DIR)
foreach file [list $::env(CHECK_LEF) $::env(CHECK_DEF)] {
  if {![file exists $file]} {
    puts "check_lef  cannot run: $file is missing"
    puts "check_lef: FAIL"
    exit 2
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_lef $::env(CHECK_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set design [$block getName]
set master [[ord::get_db] findMaster $design]
set faults 0
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }
proc rule {name ok detail} {
  puts [format "%-4s %-14s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::faults }
}
proc miss {text} {
  puts "check_lef  $text"
}
proc corners {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}
if {$master eq "NULL"} {
  miss "cannot run: [file tail $::env(CHECK_LEF)] has no macro $design"
  puts "check_lef: FAIL"
  exit 2
}

# size
# The abstract counts from its origin, the layout from the die's lower left corner.
set die [$block getDieArea]
set left [$die xMin]
set bottom [$die yMin]
set width [$master getWidth]
set height [$master getHeight]
rule size [expr {$width == [$die dx] && $height == [$die dy] && [$master getType] eq "BLOCK"}] \
  "abstract [um $width] x [um $height] um, class [$master getType]; die [um [$die dx]] x [um [$die dy]] um"

# pins
# Each port of the layout has a pin of its name, direction and use, with exactly its shapes. Signal pins
# stand on the edge and layers that the floorplan gives them, and the supplies on M9.
set sides {
  {host_* clk_host rst_host_n} west {M4 M6}
  {mac_* clk_mac rst_mac_n} east {M4 M6}
  {scan_* clk_core rst_core_n} north {M5}
  {VDD VSS} any {M9}
}
proc edge {box width height} {
  lassign $box x0 y0 x1 y1
  set edges {}
  if {$x0 == 0} { lappend edges west }
  if {$x1 == $width} { lappend edges east }
  if {$y0 == 0} { lappend edges south }
  if {$y1 == $height} { lappend edges north }
  return $edges
}
set checked 0
set wrong 0
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lappend ports $name
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    miss "port $name has no pin in the abstract"
    incr wrong
    continue
  }
  set problems {}
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    lappend problems "direction [$mterm getIoType], layout [$bterm getIoType]"
  }
  if {[$mterm getSigType] ne [$bterm getSigType]} {
    lappend problems "use [$mterm getSigType], layout [$bterm getSigType]"
  }
  set drawn {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [corners $box] x0 y0 x1 y1
      lappend drawn [list [[$box getTechLayer] getName] [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 - $left}] [expr {$y1 - $bottom}]]
    }
  }
  set abstract {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend abstract [list [[$box getTechLayer] getName] {*}[corners $box]]
    }
  }
  if {[lsort $drawn] ne [lsort $abstract]} {
    set shown [lindex [lsort $abstract] 0]
    lappend problems "shapes [llength $abstract] ([lindex $shown 0] [lmap value [lrange $shown 1 end] {um $value}]), layout [llength $drawn] ([lindex [lsort $drawn] 0 0] [lmap value [lrange [lindex [lsort $drawn] 0] 1 end] {um $value}])"
  }
  set wanted ""
  foreach {patterns side layers} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $wanted eq ""} {
        set wanted [list $side $layers]
      }
    }
  }
  if {$wanted eq ""} {
    lappend problems "no edge is planned for it"
  } else {
    lassign $wanted side layers
    foreach shape $abstract {
      set edges [edge [lrange $shape 1 end] $width $height]
      if {[lindex $shape 0] ni $layers} {
        lappend problems "on [lindex $shape 0], planned [join $layers { or }]"
      }
      if {$side ne "any" && $side ni $edges} {
        lappend problems "on the [expr {[llength $edges] ? [join $edges { and }] : {inside}}] edge, planned $side"
      }
    }
  }
  if {[llength $problems]} {
    miss "pin $name: [join [lsort -unique $problems] {; }]"
    incr wrong
  }
  incr checked
}
foreach mterm [$master getMTerms] {
  if {[$mterm getName] ni $ports} {
    miss "pin [$mterm getName] is no port of the layout"
    incr wrong
  }
}
rule pins [expr {!$wrong}] "$checked ports against the layout, $wrong wrong"

# what the abstract covers
# Rectangles of the obstructions and pins of each layer, indexed in squares of 10 um.
set bin [expr {10 * $dbu}]
set covers [dict create]
set obstructed [dict create]
set index [dict create]
proc cover {layer box} {
  lassign $box x0 y0 x1 y1
  set number [llength [dict get [dict merge [dict create $layer {}] $::covers] $layer]]
  dict lappend ::covers $layer $box
  for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
    for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
      dict lappend ::index $layer,$i,$j $number
    }
  }
}
foreach box [$master getObstructions] {
  lassign [corners $box] x0 y0 x1 y1
  cover [[$box getTechLayer] getName] [list [expr {$x0 + $left}] [expr {$y0 + $bottom}] [expr {$x1 + $left}] [expr {$y1 + $bottom}]]
  dict set obstructed [[$box getTechLayer] getName] 1
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lassign [corners $box] x0 y0 x1 y1
      cover [[$box getTechLayer] getName] [list [expr {$x0 + $left}] [expr {$y0 + $bottom}] [expr {$x1 + $left}] [expr {$y1 + $bottom}]]
    }
  }
}

# A shape is covered when the abstract's rectangles of its layer fill it, alone or together.
proc covered {layer box} {
  lassign $box x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} { return 1 }
  set found {}
  for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
    for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
      if {[dict exists $::index $layer,$i,$j]} {
        lappend found {*}[dict get $::index $layer,$i,$j]
      }
    }
  }
  if {![llength $found]} { return 0 }
  set rects [dict get $::covers $layer]
  set parts {}
  foreach number [lsort -unique -integer $found] {
    lassign [lindex $rects $number] cx0 cy0 cx1 cy1
    if {$cx0 <= $x0 && $cy0 <= $y0 && $cx1 >= $x1 && $cy1 >= $y1} { return 1 }
    set px0 [expr {max($cx0, $x0)}]
    set py0 [expr {max($cy0, $y0)}]
    set px1 [expr {min($cx1, $x1)}]
    set py1 [expr {min($cy1, $y1)}]
    if {$px1 > $px0 && $py1 > $py0} { lappend parts [list $px0 $py0 $px1 $py1] }
  }
  set xs [lsort -unique -integer [concat $x0 $x1 {*}[lmap part $parts {list [lindex $part 0] [lindex $part 2]}]]]
  set ys [lsort -unique -integer [concat $y0 $y1 {*}[lmap part $parts {list [lindex $part 1] [lindex $part 3]}]]]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set hit 0
      foreach part $parts {
        lassign $part px0 py0 px1 py1
        if {$cx > $px0 && $cx < $px1 && $cy > $py0 && $cy < $py1} { set hit 1; break }
      }
      if {!$hit} { return 0 }
    }
  }
  return 1
}

# layers
# Every shape of the layout (wires, vias, straps and the outlines of cells and macros on each layer that
# their masters use) lies under the abstract's obstructions or pins, and no layer is obstructed that the
# layout leaves empty.
set used [dict create]
set open [dict create]
proc judge {layer box} {
  dict incr ::used $layer
  if {![covered $layer $box]} {
    dict incr ::open $layer
    if {[dict get $::open $layer] <= 3} {
      miss "$layer shape at [join [lmap value $box {um $value}] { }] lies outside the abstract's obstructions"
    }
  }
}
set shape [odb::dbShape]
set wires [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wires begin $wire
    while {[$wires next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] vx vy
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          lassign [corners $box] x0 y0 x1 y1
          judge [$layer getName] [list [expr {$x0 + $vx}] [expr {$y0 + $vy}] [expr {$x1 + $vx}] [expr {$y1 + $vy}]]
        }
      } else {
        judge [[$shape getTechLayer] getName] [corners $shape]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          if {[[$part getTechLayer] getType] eq "ROUTING"} {
            judge [[$part getTechLayer] getName] [corners $part]
          }
        }
      } else {
        judge [[$box getTechLayer] getName] [corners $box]
      }
    }
  }
}
set master_layers [dict create]
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![dict exists $master_layers [$cell getName]]} {
    set layers {}
    foreach mterm [$cell getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
      }
    }
    foreach box [$cell getObstructions] { lappend layers [[$box getTechLayer] getName] }
    dict set master_layers [$cell getName] [lsort -unique [lmap layer $layers {
      expr {[[$tech findLayer $layer] getType] eq "ROUTING" ? $layer : [continue]}
    }]]
  }
  foreach layer [dict get $master_layers [$cell getName]] {
    judge $layer [corners [$inst getBBox]]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { judge [[$box getTechLayer] getName] [corners $box] }
  }
}
set report {}
set empty {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[dict exists $used $name]} {
    lappend report "$name [dict get $used $name][expr {[dict exists $open $name] ? " ([dict get $open $name] open)" : ""}]"
  } elseif {[dict exists $obstructed $name]} {
    lappend empty $name
    miss "the abstract obstructs $name, which the layout leaves empty"
  }
}
rule layers [expr {![dict size $open] && ![llength $empty]}] "shapes a layer: [join $report {, }]"

# reserved bands
# The layout's vertical routing blockages that cross the block are the top's; each of their tracks must
# stay a full spacing clear of the abstract's rectangles on that layer. Others keep the block's own
# signals out.
set bands 0
set reserved 0
set blocked 0
set total 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  set name [$layer getName]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    miss "$name has a blockage and no tracks"
    incr blocked
    continue
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  lassign [corners $box] x0 y0 x1 y1
  if {!$vertical || $y0 > [$die yMin] || $y1 < [$die yMax]} continue
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set total [llength $tracks]
  set half [expr {[$layer getWidth] / 2}]
  set spacing [$layer getSpacing]
  lassign [corners $box] x0 y0 x1 y1
  set low [expr {$vertical ? $x0 : $y0}]
  set high [expr {$vertical ? $x1 : $y1}]
  incr bands
  set closed 0
  foreach track $tracks {
    if {$track - $half < $low || $track + $half > $high} continue
    incr reserved
    foreach rect [dict get [dict merge [dict create $name {}] $covers] $name] {
      lassign $rect rx0 ry0 rx1 ry1
      if {$vertical} {
        set gap [expr {max($rx0 - ($track + $half), ($track - $half) - $rx1)}]
        set across [expr {$ry1 > $y0 && $ry0 < $y1}]
      } else {
        set gap [expr {max($ry0 - ($track + $half), ($track - $half) - $ry1)}]
        set across [expr {$rx1 > $x0 && $rx0 < $x1}]
      }
      if {$across && $gap < $spacing} {
        incr closed
        break
      }
    }
  }
  if {$closed} {
    miss "$closed of the tracks of the $name band at [um $low] to [um $high] um are obstructed in the abstract"
    incr blocked $closed
  }
}
if {!$bands} {
  miss "the layout has no blockages reserved for the top"
}
rule bands [expr {$bands && !$blocked}] [format "%d bands, %d of %d tracks reserved (%.1f%%), %d obstructed" \
  $bands $reserved $total [expr {$total ? 100.0 * $reserved / $total : 0}] $blocked]

if {$faults} {
  puts "check_lef: FAIL, $faults rules fail"
  exit 1
}
puts "check_lef: PASS"
