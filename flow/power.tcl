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
# M8, and then cut back to the pads of the stacks where an M6 and an M8 strap of one net meet.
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

# M7 straps down to the via stacks
proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
proc overlaps {box boxes} {
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set stacks 0
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    set upper {}
    set lower {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        switch [via_layers $box] {
          {M7 M8} { lappend upper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
          {M6 M7} { lappend lower $box }
        }
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        odb::dbSBox_destroy $box
      }
    }
    foreach box $lower {
      if {[overlaps $box $upper]} {
        incr stacks
      } else {
        odb::dbSBox_destroy $box
      }
    }
  }
}
puts "power: $stacks via stacks from M6 to M8"

foreach net {VDD VSS} {
  check_power_grid -net $net
}
