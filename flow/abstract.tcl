source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]

proc lef_number {value} {
  set text [format %.4f [expr {double($value) / $::dbu}]]
  string trimright [string trimright $text 0] .
}
proc lef_rect {box} {
  lassign $box x0 y0 x1 y1
  format "RECT %s %s %s %s ;" [lef_number [expr {$x0 - $::die_left}]] [lef_number [expr {$y0 - $::die_bottom}]] \
    [lef_number [expr {$x1 - $::die_left}]] [lef_number [expr {$y1 - $::die_bottom}]]
}
proc corners {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}
proc inside {box outer} {
  lassign $box x0 y0 x1 y1
  lassign $outer ox0 oy0 ox1 oy1
  expr {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1}
}

# what each layer carries
# Signal wires, cells and signal pins make a layer busy everywhere. A layer with only supply straps and
# their via pads is obstructed shape by shape, so that the top can use what lies between the straps.
set carries [dict create]
set shape [odb::dbShape]
set wires [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $wires begin $wire
  while {[$wires next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        dict set carries [[$box getTechLayer] getName] signal 1
      }
    } else {
      dict set carries [[$shape getTechLayer] getName] signal 1
    }
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set carries [[$box getTechLayer] getName] signal 1
      }
    }
  }
  foreach box [$master getObstructions] {
    dict set carries [[$box getTechLayer] getName] signal 1
  }
}
set straps [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          dict lappend straps [[$part getTechLayer] getName] [corners $part]
        }
      } else {
        dict lappend straps [[$box getTechLayer] getName] [corners $box]
      }
    }
  }
}
set signal_pins [dict create]
set supply_pins [dict create]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        dict lappend supply_pins $layer [corners $box]
      } else {
        dict lappend signal_pins $layer [list [$bterm getName] {*}[corners $box]]
        dict set carries $layer signal 1
      }
    }
  }
}
# Only vertical blockages that cross the block from south to north are bands for the top; others (the
# south margin kept free of the block's own signals) lie under the obstructions drawn below.
set reserved [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  lassign [corners $box] x0 y0 x1 y1
  if {[$layer getDirection] eq "VERTICAL" && $y0 <= $die_bottom && $y1 >= $die_top} {
    dict lappend reserved [$layer getName] [list $x0 $y0 $x1 $y1]
  }
}

# obstructions
# A layer with routing blockages for the top is obstructed between them, one minimum spacing short of each,
# since the block's own wires keep that spacing from the blockages. A busy layer is obstructed whole, but
# for a notch at each signal pin, one spacing wider than the pin along the edge and as deep as the pin.
set obstructions [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set spacing [$layer getSpacing]
  if {[dict exists $reserved $name]} {
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set bands {}
    foreach box [dict get $reserved $name] {
      lassign $box x0 y0 x1 y1
      if {$vertical && $y0 <= $die_bottom && $y1 >= $die_top} {
        lappend bands [list $x0 $x1]
      } elseif {!$vertical && $x0 <= $die_left && $x1 >= $die_right} {
        lappend bands [list $y0 $y1]
      } else {
        puts "Error: the blockage on $name at [join $box { }] does not cross the block"
        exit 1
      }
    }
    if {$vertical} {
      set start $die_left
      set stop $die_right
    } else {
      set start $die_bottom
      set stop $die_top
    }
    set from $start
    foreach band [lsort -integer -index 0 $bands] {
      lassign $band low high
      set to [expr {$low - $spacing}]
      if {$to > $from} {
        dict lappend obstructions $name [expr {$vertical ? [list $from $die_bottom $to $die_top] : [list $die_left $from $die_right $to]}]
      }
      set from [expr {$high + $spacing}]
    }
    if {$from < $stop} {
      dict lappend obstructions $name [expr {$vertical ? [list $from $die_bottom $stop $die_top] : [list $die_left $from $die_right $stop]}]
    }
  } elseif {[dict exists $carries $name signal]} {
    set notches {west {} east {} south {} north {}}
    set depth {west 0 east 0 south 0 north 0}
    if {[dict exists $signal_pins $name]} {
      foreach pin [dict get $signal_pins $name] {
        lassign $pin port x0 y0 x1 y1
        if {$x0 == $die_left} {
          set edge west
          set notch [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}] [expr {$x1 - $die_left}]]
        } elseif {$x1 == $die_right} {
          set edge east
          set notch [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}] [expr {$die_right - $x0}]]
        } elseif {$y0 == $die_bottom} {
          set edge south
          set notch [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 - $die_bottom}]]
        } elseif {$y1 == $die_top} {
          set edge north
          set notch [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}] [expr {$die_top - $y0}]]
        } else {
          puts "Error: pin $port on $name lies inside the outline"
          exit 1
        }
        dict lappend notches $edge $notch
        dict set depth $edge [expr {max([dict get $depth $edge], [lindex $notch 2])}]
      }
    }
    set west [expr {$die_left + [dict get $depth west]}]
    set east [expr {$die_right - [dict get $depth east]}]
    set south [expr {$die_bottom + [dict get $depth south]}]
    set north [expr {$die_top - [dict get $depth north]}]
    set boxes [list [list $west $south $east $north]]
    # Each edge strip is cut into the stretches between notches, with the part behind a shallow notch.
    foreach edge {west east south north} {
      set strip [dict get $depth $edge]
      if {!$strip} continue
      switch $edge {
        west { set span [list $die_bottom $die_top] }
        east { set span [list $die_bottom $die_top] }
        default { set span [list $west $east] }
      }
      lassign $span along stop
      set stretches {}
      foreach notch [lsort -integer -index 0 [dict get $notches $edge]] {
        lassign $notch low high deep
        if {$low > $along} {
          lappend stretches [list $along $low 0 $strip]
        }
        if {$deep < $strip} {
          lappend stretches [list [expr {max($low, $along)}] $high $deep $strip]
        }
        set along [expr {max($along, $high)}]
      }
      if {$along < $stop} {
        lappend stretches [list $along $stop 0 $strip]
      }
      foreach stretch $stretches {
        lassign $stretch low high near far
        set low [expr {max($low, [lindex $span 0])}]
        set high [expr {min($high, [lindex $span 1])}]
        if {$high <= $low} continue
        switch $edge {
          west { lappend boxes [list [expr {$die_left + $near}] $low [expr {$die_left + $far}] $high] }
          east { lappend boxes [list [expr {$die_right - $far}] $low [expr {$die_right - $near}] $high] }
          south { lappend boxes [list $low [expr {$die_bottom + $near}] $high [expr {$die_bottom + $far}]] }
          north { lappend boxes [list $low [expr {$die_top - $far}] $high [expr {$die_top - $near}]] }
        }
      }
    }
    dict set obstructions $name $boxes
  } elseif {[dict exists $straps $name]} {
    set kept {}
    set covers {}
    if {[dict exists $supply_pins $name]} {
      set covers [dict get $supply_pins $name]
    }
    # Straps cut into pieces around their vias are joined again: shapes that overlap in y form a row, and
    # the pieces of a row that touch in x one rectangle, which also covers the slots between them.
    set rows {}
    set row {}
    foreach box [lsort -integer -index 1 [lsort -unique [dict get $straps $name]]] {
      lassign $box x0 y0 x1 y1
      if {[llength $row] && $y0 > [lindex $row 1]} {
        lappend rows $row
        set row {}
      }
      if {![llength $row]} {
        set row [list $y0 $y1 {}]
      }
      lset row 1 [expr {max([lindex $row 1], $y1)}]
      lset row 2 [concat [lindex $row 2] [list [list $x0 $x1]]]
    }
    if {[llength $row]} {
      lappend rows $row
    }
    set joined {}
    foreach row $rows {
      lassign $row y0 y1 spans
      set run {}
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {[llength $run] && $x0 <= [lindex $run 1]} {
          lset run 1 [expr {max([lindex $run 1], $x1)}]
        } else {
          if {[llength $run]} {
            lappend joined [list [lindex $run 0] $y0 [lindex $run 1] $y1]
          }
          set run [list $x0 $x1]
        }
      }
      lappend joined [list [lindex $run 0] $y0 [lindex $run 1] $y1]
    }
    foreach box $joined {
      set covered 0
      foreach outer $covers {
        if {[inside $box $outer]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend kept $box
      }
    }
    if {[llength $kept]} {
      dict set obstructions $name [lsort -integer -index 1 [lsort -integer -index 0 $kept]]
    }
  }
}

# abstract
set lef [open $::env(VIEWS_OUT)/$design.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design\n  CLASS BLOCK ;\n  FOREIGN $design 0 0 ;\n  ORIGIN 0 0 ;"
puts $lef "  SIZE [lef_number [$die dx]] BY [lef_number [$die dy]] ;"
set pins 0
foreach bterm [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set use [expr {[$bterm getSigType] in {POWER GROUND CLOCK} ? [$bterm getSigType] : "SIGNAL"}]
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    set layer ""
    foreach box [lsort -index 1 [lmap box [$bpin getBoxes] { list [[$box getTechLayer] getRoutingLevel] [[$box getTechLayer] getName] [corners $box] }]] {
      if {[lindex $box 1] ne $layer} {
        set layer [lindex $box 1]
        puts $lef "      LAYER $layer ;"
      }
      puts $lef "        [lef_rect [lindex $box 2]]"
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
  incr pins
}
puts $lef "  OBS"
set summary {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![dict exists $obstructions $name]} continue
  puts $lef "    LAYER $name ;"
  foreach box [dict get $obstructions $name] {
    puts $lef "      [lef_rect $box]"
  }
  lappend summary "$name [llength [dict get $obstructions $name]]"
}
puts $lef "  END\nEND $design\n\nEND LIBRARY"
close $lef
puts "views: abstract with $pins pins, obstructions (rectangles a layer) [join $summary {, }]"
