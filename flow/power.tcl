# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, straps on M5 and M6 over the logic, and a mesh of M8 and M9 whose M9 straps are the
# block's supply pins. Every M6 strap has an M8 strap of its own net right above it (both pitch 5.4, the
# two nets 2.7 apart), so that a macro's current reaches a via stack without running along M6. With M8
# at a pitch of 21.6 the drop at the small macros was 6.0% (VDD) and 9.7% (VSS); with this grid 1.5%.
# The cut pitches keep the V6 and V8 arrays at the spacing that the rule deck wants.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M9 -nets VDD -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -nets VSS -width 1.6 -pitch 10.8 -offset 8.1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M6 to M8
# M7 must carry only the via stacks, but the grid builder joins crossing straps alone. So two pairs of
# M7 straps are laid in each gap between the top's bands (pitch 12.096, one band period) to join M6 to
# M8. Where an M6 and an M8 strap of one net meet, the grid builder's pad and vias give the place of a
# stack, which is drawn below.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 12.096 -offset 7.34
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 12.096 -offset 10.84
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# macro grid
# The macros' supply pins are M4 stripes, so M5 straps run across each macro and join the M6 straps.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# via stacks
# The rule deck passes a V6 cut only where one of its vertical sides lies on an edge of M7, and a V7 cut
# only where one lies on an edge of M8. So each stack that the grid builder made is drawn again, within
# its old M7 pad: five M7 fingers as wide as a cut on every second track, a column of four V6 cuts in
# each, and V7 cut pairs beside slots in the M8 strap. A slot is 96 nm by 110 nm and the M8 between
# slots at least 60 nm, because the deck wants 80 nm of space beside M8 edges under 120 nm long, and
# 120 nm to 1 um beside longer ones.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc nm {value} { expr {round($value * [$::tech getDbUnitsPerMicron] / 1000.0)} }
proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
proc overlaps {box boxes} {
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}
proc column_via {name rule bottom cut top rows cols y_enclosure} {
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [odb::dbViaParams]
  $params setBottomLayer [$::tech findLayer $bottom]
  $params setCutLayer [$::tech findLayer $cut]
  $params setTopLayer [$::tech findLayer $top]
  $params setXCutSize [nm 32]
  $params setYCutSize [nm 32]
  $params setXCutSpacing [nm 46]
  $params setYCutSpacing [nm 46]
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  $params setYBottomEnclosure $y_enclosure
  $params setYTopEnclosure $y_enclosure
  set via [odb::dbVia_create $::block $name]
  $via setViaGenerateRule [$::tech findViaGenerateRule $rule]
  $via setViaParams $params
  return $via
}

# stack geometry, from the west edge of the pad and the centre of the straps
set fingers {0 128 256 384 512}
set finger_half 796
set slots {{32 128} {288 384} {544 640}}
set slot_rows {-734 -564 -394 -224 -54 116 286 456 626}
set slot_height 110
set v6_via [column_via stack6_7_4x1 M7_M6 M6 V6 M7 4 1 [nm 11]]
set v7_via [column_via stack7_8_2x1 M8_M7 M7 V7 M8 2 1 0]

set stacks 0
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set upper {}
  set lower {}
  set straps {}
  set v8_arrays {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        switch [via_layers $box] {
          {M6 M7} { lappend lower $box }
          {M7 M8} { lappend upper $box }
          {M8 M9} { lappend v8_arrays [list $box [$box yMin] [$box yMax]] }
        }
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        odb::dbSBox_destroy $box
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        lappend straps $box
      }
    }
  }

  # stack places: pads of M6-M7 vias under an M7-M8 via
  set places {}
  foreach box $upper {
    if {[overlaps $box $lower]} {
      lappend places [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach box [concat $upper $lower] {
    odb::dbSBox_destroy $box
  }

  # fingers and cuts
  foreach place $places {
    lassign $place x0 y0
    foreach finger $fingers {
      set x [expr {$x0 + [nm $finger]}]
      odb::dbSBox_create $swire $m7 $x [expr {$y0 - [nm $finger_half]}] [expr {$x + [nm 32]}] \
        [expr {$y0 + [nm $finger_half]}] STRIPE 2
      odb::dbSBox_create $swire $v6_via [expr {$x + [nm 16]}] $y0 STRIPE
      foreach row $slot_rows {
        odb::dbSBox_create $swire $v7_via [expr {$x + [nm 16]}] [expr {$y0 + [nm [expr {$row + $slot_height / 2}]]}] STRIPE
      }
    }
    incr stacks
  }

  # M8 straps with their slots
  foreach strap $straps {
    set y_low [$strap yMin]
    set y_high [$strap yMax]
    set y0 [expr {($y_low + $y_high) / 2}]
    set cuts {}
    foreach place $places {
      lassign $place x y
      if {$y == $y0 && $x >= [$strap xMin] && $x < [$strap xMax]} {
        foreach slot $slots {
          lassign $slot a b
          lappend cuts [list [expr {$x + [nm $a]}] [expr {$x + [nm $b]}]]
        }
      }
    }
    if {![llength $cuts]} {
      continue
    }

    # A strap that ends at a stack is lengthened, so that 160 nm of M8 stand beyond its outer slots.
    set cuts [lsort -integer -index 0 $cuts]
    set start [expr {min([$strap xMin], [lindex $cuts 0 0] - [nm 160])}]
    set x_end [expr {max([$strap xMax], [lindex $cuts end 1] + [nm 160])}]
    set pieces {}
    foreach cut $cuts {
      lassign $cut a b
      if {$a > $start} {
        lappend pieces [list $start $y_low $a $y_high]
      }
      set edges [list $y_low]
      foreach row $slot_rows {
        lappend edges [expr {$y0 + [nm $row]}] [expr {$y0 + [nm [expr {$row + $slot_height}]]}]
      }
      lappend edges $y_high
      foreach {bottom top} $edges {
        lappend pieces [list $a $bottom $b $top]
      }
      set start $b
    }
    if {$start < $x_end} {
      lappend pieces [list $start $y_low $x_end $y_high]
    }
    set type [$strap getWireShapeType]
    odb::dbSBox_destroy $strap
    foreach piece $pieces {
      lassign $piece a bottom b top
      odb::dbSBox_create $swire $m8 $a $bottom $b $top $type 1
    }

    # V8 columns within 20 nm of a slot are left out, so that M8 still encloses every V8 cut
    set v8_margin [nm 20]
    foreach entry $v8_arrays {
      lassign $entry box bottom top
      if {$top <= $y_low || $bottom >= $y_high} {
        continue
      }
      set via [$box getBlockVia]
      set params [$via getViaParams]
      set size [$params getXCutSize]
      set pitch [expr {$size + [$params getXCutSpacing]}]
      set columns [$params getNumCutCols]
      set x_center [expr {([$box xMin] + [$box xMax]) / 2}]
      set first [expr {$x_center - ($columns * $pitch - [$params getXCutSpacing]) / 2}]
      set kept {}
      for {set column 0} {$column < $columns} {incr column} {
        set left [expr {$first + $column * $pitch}]
        set clear 1
        foreach cut $cuts {
          lassign $cut a b
          if {$left < $b + $v8_margin && $a - $v8_margin < $left + $size} {
            set clear 0
          }
        }
        lappend kept $clear
      }
      if {[lsearch $kept 0] < 0} {
        continue
      }
      set y_center [expr {([$box yMin] + [$box yMax]) / 2}]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      set run_start -1
      lappend kept 0
      for {set column 0} {$column <= $columns} {incr column} {
        if {[lindex $kept $column] && $run_start < 0} {
          set run_start $column
        } elseif {![lindex $kept $column] && $run_start >= 0} {
          set count [expr {$column - $run_start}]
          set name [$via getName]_cols$count
          set part [$block findVia $name]
          if {$part eq "NULL"} {
            $params setNumCutCols $count
            set part [odb::dbVia_create $block $name]
            $part setViaGenerateRule [$via getViaGenerateRule]
            $part setViaParams $params
          }
          set x [expr {$first + $run_start * $pitch + ($count * $pitch - [$params getXCutSpacing]) / 2}]
          odb::dbSBox_create $swire $part $x $y_center $type
          set run_start -1
        }
      }
    }
  }
}
puts "power: $stacks via stacks from M6 to M8"

foreach net {VDD VSS} {
  check_power_grid -net $net
}
