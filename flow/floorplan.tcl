source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {round($value * $::dbu)} }
proc snap {value step} { expr {round(ceil($value / $step - 1e-9)) * $step} }
proc snap_down {value step} { expr {round(floor($value / $step + 1e-9)) * $step} }

# outline
# The core holds the synthesized cells and the macros at 52%. Its sides are whole rows and groups of eight
# sites, and its corners sit on common multiples of the row height and the M4 pitch, so that macro pins
# land on tracks. Of the heights on that grid, the one whose core comes nearest 52% is taken, and the die
# is then made 1.5:1 with the long sides north and south by widening the north margin or the east one
# beyond the 2.16 um that every side has.
set utilization 0.52
set aspect 1.5
set margin 2.16
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set middle [snap [expr {sqrt($core_area / $aspect)}] 2.16]
set best {}
foreach height [list [expr {$middle - 4.32}] [expr {$middle - 2.16}] $middle [expr {$middle + 2.16}]] {
  set width [snap [expr {$core_area / $height}] 0.432]
  foreach candidate [list $width [expr {$width - 0.432}]] {
    set error [expr {abs($candidate * $height - $core_area)}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $candidate $height]
    }
  }
}
lassign $best -> core_width core_height
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set die_right [expr {$core_right + $margin}]
set die_top [expr {$core_top + $margin}]
if {$die_right > $aspect * $die_top} {
  set die_top [expr {round($die_right / $aspect * $dbu) / double($dbu)}]
} else {
  set die_right [expr {round($die_top * $aspect * $dbu) / double($dbu)}]
}
# A drop-in of a released layout takes that layout's die and core as they are (FLOW_OUTLINE: die width
# and height, core left, bottom, right and top, in um); the utilization is then what the cells give.
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) ne ""} {
  if {[llength $::env(FLOW_OUTLINE)] != 6} {
    puts "Error: FLOW_OUTLINE needs six figures, not '$::env(FLOW_OUTLINE)'"
    exit 1
  }
  lassign $::env(FLOW_OUTLINE) die_right die_top core_left core_bottom core_right core_top
  set core_width [expr {$core_right - $core_left}]
  set core_height [expr {$core_top - $core_bottom}]
  set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
}
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um (%.2f%%), die %.3f x %.3f um (%.4f:1)" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_right $die_top [expr {$die_right / $die_top}]]
set record [open $out/reports/1_floorplan_outline.txt w]
puts $record "cell_area $cell_area\nmacro_area $macro_area\ncore_width $core_width\ncore_height $core_height\nutilization $utilization\naspect $aspect"
puts $record "die_width $die_right\ndie_height $die_top"
close $record

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# macros
# Instances are found by their names in the design's hierarchy. MY turns a macro's pin edge east and R0
# leaves it west; no macro is flipped in y, which would take its pins off the M4 tracks.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ([string match $pattern [$inst getName]] || $pattern eq [$inst getName])} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "Error: [llength $found] macros match $pattern"
    exit 1
  }
  return [lindex $found 0]
}
proc put_macro {pattern x y orientation} {
  set inst [find_macro $pattern]
  $inst setOrient $orientation
  $inst setLocation [um [snap_down $x 0.054]] [um [snap_down $y 0.048]]
  $inst setPlacementStatus FIRM
  return $inst
}
proc macro_width {pattern} {
  expr {[[[find_macro $pattern] getMaster] getWidth] / double($::dbu)}
}
proc macro_height {pattern} {
  expr {[[[find_macro $pattern] getMaster] getHeight] / double($::dbu)}
}

# data array
# Four facing pairs along the south edge: bank 0 word k mirrored, its pins across the channel from those
# of bank 1 word k. The serializer and the host port take the strip at the west end, the fill register
# path the narrower one at the east end. Adjacent pairs stand back to back. A data macro is found by its
# bank and word, under either u_ram_bB_wK or g_word[K].u_bankB.
proc data_macro {bank word} {
  set pattern [string map [list B $bank K $word] {^u_data_array\.(u_ram_bB_wK|g_word\\?\[K\\?\]\.u_bankB)\.}]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    puts "Error: [llength $found] macros hold bank $bank word $word of the data array"
    exit 1
  }
  return [lindex $found 0]
}
set array_west 24.0
set array_east 12.0
set back_gap 1.08
set data_width [macro_width [data_macro 0 0]]
set data_height [macro_height [data_macro 0 0]]
set channel [expr {($core_width - $array_west - $array_east - 8 * $data_width - 3 * $back_gap) / 4}]
if {$channel < 8.0} {
  puts [format "Error: a row of eight data macros leaves %.1f um channels; the array must be rearranged" $channel]
  exit 1
}
set x [expr {$core_left + $array_west}]
for {set word 0} {$word < 4} {incr word} {
  put_macro [data_macro 0 $word] $x $core_bottom MY
  set x [expr {$x + $data_width + $channel}]
  put_macro [data_macro 1 $word] $x $core_bottom R0
  set x [expr {$x + $data_width + $back_gap}]
}
set array_top [expr {$core_bottom + $data_height}]
puts [format "data array: channels %.2f um" $channel]

# tags and miss table
# Two columns in the middle of the north edge, pins facing the channel between them, through which the
# test pins and clk_core enter. The pipeline and the CAM lie below them, towards the array.
set centre [expr {($core_left + $core_right) / 2}]
set tag_channel 20.0
set stack_gap 2.16
set tag_width [macro_width *u_tag_ram0*]
set tag_height [macro_height *u_tag_ram0*]
set miss_width [macro_width *u_state_ram*]
set miss_height [macro_height *u_state_ram*]
set tag_y [expr {$core_top - $tag_height}]
set miss_y [expr {$tag_y - $stack_gap - $miss_height}]
put_macro *u_tag_ram0* [expr {$centre - $tag_channel / 2 - $tag_width}] $tag_y MY
put_macro *u_state_ram* [expr {$centre - $tag_channel / 2 - $miss_width}] $miss_y MY
put_macro *u_tag_ram1* [expr {$centre + $tag_channel / 2}] $tag_y R0
put_macro *u_waiter_ram* [expr {$centre + $tag_channel / 2}] $miss_y R0

# FIFOs and fill buffer
# Each FIFO is a column of its two macros against the north edge. The host FIFOs stand in the west with
# their pins east, the host port registers between them and the west pins; the tx and rx FIFOs and the
# fill buffer stand in the east with their pins west, the MAC port registers between them and the east
# pins. A logic channel runs along the pin edge of every column.
set port_strip 16.0
set fifo_channel 10.0
set fifo_width [macro_width *u_req_fifo*u_ram_lo*]
set x [expr {$core_left + $port_strip}]
# The two macros of a column stand 0.48 um apart, since their M4 shapes break the spacing rule where they
# abut.
proc put_fifo {fifo x orientation} {
  set upper [put_macro *${fifo}*u_ram_lo* $x [expr {$::core_top - [macro_height *${fifo}*u_ram_lo*]}] $orientation]
  set bottom [expr {[[$upper getBBox] yMin] / double($::dbu) - 0.48}]
  put_macro *${fifo}*u_ram_hi* $x [expr {$bottom - [macro_height *${fifo}*u_ram_hi*]}] $orientation
}
foreach fifo {u_rsp_fifo u_req_fifo u_snp_fifo} {
  put_fifo $fifo $x MY
  set x [expr {$x + $fifo_width + $fifo_channel}]
}
set x [expr {$core_right - $port_strip - $fifo_width}]
foreach fifo {u_tx_fifo u_rx_fifo} {
  put_fifo $fifo $x R0
  set x [expr {$x - $fifo_channel - $fifo_width}]
}
set fill_width [macro_width *u_fill_ram*]
put_macro *u_fill_ram* [expr {$x + $fifo_width - $fill_width}] [expr {$core_top - [macro_height *u_fill_ram*]}] R0

# channel floors
# The lowest pins of both banks of a word face each other across the channel, and the placer packed their
# registers and hold buffers into its floor, whose gcells at the pin edges then overflowed. The lowest
# 10 um of every channel is a soft blockage, kept free of cells in global placement.
set floor_height 10.0
for {set word 0} {$word < 4} {incr word} {
  set west [[[$block findInst [data_macro 0 $word]] getBBox] xMax]
  set east [[[$block findInst [data_macro 1 $word]] getBBox] xMin]
  set floor [odb::dbBlockage_create $block $west [um $core_bottom] $east [um [expr {$core_bottom + $floor_height}]]]
  $floor setSoft
}

# Every macro must lie in the core and clear of the others by its halo.
set halo 2.0
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [um $core_left] || [$box yMin] < [um $core_bottom] || [$box xMax] > [um $core_right] || [$box yMax] > [um $core_top]} {
    puts "Error: [$inst getName] lies outside the core"
    exit 1
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      puts "Error: [$inst getName] overlaps [$other getName]"
      exit 1
    }
  }
}

# pins
# North: test pins, clk_core and rst_core_n on M5 in the tag channel. West and east: the channels in the
# order of their FIFOs from north to south, on M4 and M6 in turn, each bus from its top bit down.
proc port_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        regexp {\[(\d+)\]$} $name -> index
        lappend bits [list [expr {[info exists index] ? $index : 0}] $name]
        unset -nocomplain index
      }
    }
    foreach bit [lsort -integer -decreasing -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}
proc snap_track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

suppress_message PPL 70
set north [port_order {scan_in* scan_en scan_mode scan_clk clk_core rst_core_n scan_out*}]
set north_pitch 0.96
set x [expr {$centre - ([llength $north] - 1) * $north_pitch / 2}]
foreach name $north {
  place_pin -pin_name $name -layer M5 -location [list [snap_track $x 0.012 0.048] $die_top] -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

proc side_pins {names edge_x bottom top} {
  set pitch [expr {($top - $bottom) / ([llength $names] + 1)}]
  set y [expr {$top - $pitch}]
  set layer 0
  foreach name $names {
    if {$layer == 0} {
      place_pin -pin_name $name -layer M4 -location [list $edge_x [snap_track $y 0.012 0.048]] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M6 -location [list $edge_x [snap_track $y 0.016 0.064]] -force_to_die_boundary
    }
    set layer [expr {1 - $layer}]
    set y [expr {$y - $pitch}]
  }
}
side_pins [port_order {host_snp_valid host_snp_ready host_snp_data* host_req_valid host_req_ready host_req_data*
  clk_host rst_host_n host_rsp_valid host_rsp_ready host_rsp_tag* host_rsp_kind* host_rsp_error host_rsp_last
  host_rsp_data*}] 0 $core_bottom $core_top
side_pins [port_order {mac_tx_tvalid mac_tx_tready mac_tx_tlast mac_tx_tdata* clk_mac rst_mac_n mac_rx_tvalid
  mac_rx_tready mac_rx_tlast mac_rx_tkeep* mac_rx_tdata*}] $die_right $core_bottom $core_top

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [llength [$bterm getBPins]] == 0} {
    puts "Error: port [$bterm getName] has no pin"
    exit 1
  }
}

# M7 bands for the top
# A third of the M7 tracks over the block stays free for the top's buses, as vertical blockages of 63
# tracks in every 189, the first band a third of a period in from the west edge and the last one cut at
# the east edge.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch 0.064
set m7_offset 0.016
for {set track 63} {$m7_offset + $track * $m7_pitch < $die_right - 1.0} {incr track 189} {
  set x0 [expr {$m7_offset + $track * $m7_pitch - 0.016}]
  set x1 [expr {min($m7_offset + ($track + 62) * $m7_pitch + 0.016, $die_right)}]
  odb::dbObstruction_create $block $m7 [um $x0] 0 [um $x1] [um $die_top]
}

# taps, with rows cut around the macros by their halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

source [file join [file dirname [info script]] power.tcl]

# south margin
# The data macros stand on the core's south edge with pins from their lowest corner up. Routes that ran
# from one channel to the next through the 2.16 um strip below them overflowed the gcells at the macros'
# pin edges, so the strip is closed to signal routing, 0.2 um short of the core to keep the spacing of
# the lowest pins; the south edge has no pins. The grid is built
# first, so that the bottom rail keeps its vias.
foreach layer {M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 0 [um $die_right] [um [expr {$core_bottom - 0.2}]]
}

# scan flops in place of plain ones
source [file join [file dirname [info script]] scan.tcl]
swap_scan_flops

# The constraints are read only now, on the netlist with its scan flops, so that any query that no
# longer finds its cells stops the stage.
read_constraints $::env(FLOW_FUNC_SDC) func
read_constraints $::env(FLOW_SHIFT_SDC) shift

run_hook floorplan
report_design_area
save_stage 1_floorplan
