set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0
proc um {value} { expr {$value / double($::dbu)} }
proc rule {name ok detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::faults }
}
proc read_words {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# outline and utilization
set outline [dict create {*}[read_words $::env(CHECK_OUTLINE)]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
rule outline [expr {$die_width > $die_height && abs($die_width / $die_height - 1.5) < 0.001}] \
  [format "die %.3f x %.3f um, %.4f:1, long sides north and south" $die_width $die_height [expr {$die_width / $die_height}]]
set width [um [$core dx]]
set height [um [$core dy]]
set start [expr {([dict get $outline cell_area] + [dict get $outline macro_area]) / ($width * $height)}]
rule start_utilization [expr {abs($start - 0.52) < 0.005 && abs([dict get $outline core_width] - $width) < 0.01}] \
  [format "%.1f%% of the core for the synthesized cells and the macros (52%%)" [expr {100 * $start}]]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set placed [expr {$cell_area / ($width * $height)}]
rule placed_utilization [expr {$placed < 0.65}] [format "%.1f%% with taps, scan and repairs (under 65%%)" [expr {100 * $placed}]]

# macros
# A data macro is named by its bank and word, as u_ram_bB_wK or g_word[K].u_bankB.
proc kind {inst} {
  set name [$inst getName]
  if {[regexp {u_data_array\.(?:u_ram_b(\d)_w(\d)|g_word\\?\[(\d)\\?\]\.u_bank(\d))\.} $name -> bank word other_word other_bank]} {
    if {$bank eq ""} {
      set bank $other_bank
      set word $other_word
    }
    return [list data $bank $word]
  }
  foreach {pattern group} {*u_tag_ram* tag *u_state_ram* miss *u_waiter_ram* miss *u_req_fifo* west_fifo
    *u_snp_fifo* west_fifo *u_rsp_fifo* west_fifo *u_tx_fifo* east_fifo *u_rx_fifo* east_fifo *u_fill_ram* fill} {
    if {[string match $pattern $name]} {
      return [list $group]
    }
  }
  return [list unknown]
}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set array_top [$core yMin]
foreach inst $macros {
  if {[lindex [kind $inst] 0] eq "data"} {
    set array_top [expr {max($array_top, [[$inst getBBox] yMax])}]
  }
}
set data {}
set wrong {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  lassign [kind $inst] group bank word
  switch $group {
    data {
      dict set data $bank,$word $inst
      set want [expr {$bank == 0 ? "MY" : "R0"}]
      if {$orient ne $want || [$box yMin] != [$core yMin]} {
        lappend wrong "[$inst getName] $orient"
      }
    }
    west_fifo {
      if {$orient ne "MY" || [$box xMax] > $centre || [$box yMin] < $array_top} { lappend wrong "[$inst getName] $orient" }
    }
    east_fifo - fill {
      if {$orient ne "R0" || [$box xMin] < $centre || [$box yMin] < $array_top} { lappend wrong "[$inst getName] $orient" }
    }
    tag - miss {
      set west [expr {[$box xMax] <= $centre}]
      set faces_centre [expr {$west ? $orient eq "MY" : $orient eq "R0"}]
      if {!$faces_centre || abs(([$box xMin] + [$box xMax]) / 2 - $centre) > [$core dx] / 6} { lappend wrong "[$inst getName] $orient" }
    }
    default {
      lappend wrong "[$inst getName] is not a macro of the plan"
    }
  }
}
rule macro_count [expr {[llength $macros] == 23 && [dict size $data] == 8}] "[llength $macros] macros, [dict size $data] of them in the data array"
rule macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? "wrong: [join $wrong {, }]" : "data pairs MY/R0 on the south edge, FIFOs and fill buffer above them facing inwards, tags and miss table facing the centre"}]
set narrow {}
for {set word 0} {$word < 4} {incr word} {
  if {![dict exists $data 0,$word] || ![dict exists $data 1,$word]} continue
  set gap [um [expr {[[[dict get $data 1,$word] getBBox] xMin] - [[[dict get $data 0,$word] getBBox] xMax]}]]
  if {$gap < 8.0} {
    lappend narrow [format "word %d %.1f um" $word $gap]
  }
}
rule data_channels [expr {![llength $narrow]}] [expr {[llength $narrow] ? [join $narrow {, }] : "each pair faces across a channel of 8 um or more"}]

# keep-outs: no standard cell within 2 um of a macro
set halo [expr {round(2.0 * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set near [$macro getBBox]
    if {[$box xMin] < [$near xMax] + $halo && [$near xMin] - $halo < [$box xMax] && [$box yMin] < [$near yMax] + $halo && [$near yMin] - $halo < [$box yMax]} {
      incr intruders
      break
    }
  }
}
rule keep_outs [expr {$intruders == 0}] "$intruders standard cells inside a macro's 2 um halo"

# pins
proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge [edge_of $box]
      if {$type in {POWER GROUND}} {
        set ok [expr {$layer eq "M9"}]
      } elseif {[regexp {^(host_|clk_host$|rst_host_n$)} $name]} {
        set ok [expr {$edge eq "west" && $layer in {M4 M6}}]
      } elseif {[regexp {^(mac_|clk_mac$|rst_mac_n$)} $name]} {
        set ok [expr {$edge eq "east" && $layer in {M4 M6}}]
      } elseif {[regexp {^(scan_|clk_core$|rst_core_n$)} $name]} {
        set middle [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre) < [$die dx] / 6}]
        set ok [expr {$edge eq "north" && $layer eq "M5" && $middle}]
      } else {
        set ok 0
      }
      if {!$ok} {
        lappend misplaced "$name $edge $layer"
      }
    }
  }
}
rule pins [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "[llength $misplaced] wrong, first [lindex $misplaced 0]" : "host west and MAC east on M4/M6, test and core middle north on M5, supplies on M9"}]

# M7 bands for the top: vertical, full height, a third of the width, evenly spaced, free of the grid
# The blockage of the south margin, below the core, keeps the block's own signals out and is no band.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMax] > [$core yMin]} {
    lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set covered 0
set even 1
set previous ""
foreach band $bands {
  lassign $band x0 x1 y0 y1
  set covered [expr {$covered + $x1 - $x0}]
  if {$y0 > [$die yMin] || $y1 < [$die yMax]} { set even 0 }
  if {$previous ne ""} {
    set pitch [expr {$x0 - [lindex $previous 0]}]
    if {[info exists first_pitch] && $pitch != $first_pitch} { set even 0 }
    set first_pitch $pitch
  }
  set previous $band
}
set share [expr {[$die dx] ? $covered / double([$die dx]) : 0}]
set supply_in_bands 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      foreach band $bands {
        if {[$box xMin] < [lindex $band 1] && [lindex $band 0] < [$box xMax]} {
          incr supply_in_bands
          break
        }
      }
    }
  }
}
rule m7_bands [expr {[llength $bands] >= 3 && $even && abs($share - 1.0 / 3) < 0.03 && $supply_in_bands == 0}] \
  [format "%d bands over %.1f%% of the width, %s, %d supply shapes inside" [llength $bands] [expr {100 * $share}] [expr {$even ? "even" : "uneven"}] $supply_in_bands]

# routing layers: nothing above M7 for signals, in the flow's settings and in any wires present
set settings [read_words [file join [expr {[info exists ::env(CHECK_FLOW)] ? $::env(CHECK_FLOW) : "flow"}] setup.tcl]]
set top_ok [regexp {set_routing_layers -signal M\d-M7\M} $settings]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach box [$wire getBoxes] {
    if {[regexp {^M(\d)$} [[$box getTechLayer] getName] -> level] && $level > 7} {
      incr high
      break
    }
  }
}
rule routing_layers [expr {$top_ok && $high == 0}] "flow routes signals up to M7: [expr {$top_ok ? "yes" : "no"}], nets above M7: $high"

# scan chains
# Domains come from the clock tree: a flop's clock is traced back through buffers and clock gates to the
# clock mux of its domain.
proc domain_of {net} {
  global domains
  if {[info exists domains($net)]} { return $domains($net) }
  set domain ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[regexp {^u_(\w+)_clock_mux\.} $name -> domain]} break
    set master [[$inst getMaster] getName]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [regexp {^(ICG|BUF|CKBUF|INV|HB)} $master] && [$input getNet] ne "NULL"} {
        set domain [domain_of [$input getNet]]
        break
      }
    }
  }
  set domains($net) $domain
  return $domain
}
proc flop_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  domain_of $net
}
# the first stage of a synchronizer: within four cells of its data input sits a flop of another domain
# (macros end the search, since their outputs are registered on their own clocks)
proc first_stage {inst} {
  set own [flop_domain $inst]
  set frontier [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] isBlock]} continue
        if {[$driver findITerm CLK] ne "NULL" && [$driver findITerm D] ne "NULL"} {
          if {[flop_domain $driver] ne $own} { return 1 }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
  return 0
}
# the next scan input or lockup latch on a net, and the scan_out that it reaches, through the buffers
# and inverters that repairs put in; placement repair of the 1.0 GHz grade hung a scan input seven
# buffers deep in the tree of a wide functional net (u_data_array.data_valid_q), so the search goes 16 deep
proc chain_step {net {depth 0}} {
  set successor ""
  set ended ""
  foreach out [$net getBTerms] {
    if {[string match scan_out* [$out getName]]} { set ended [$out getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
      set successor $iterm
    } elseif {([regexp {^(BUF|INV)} $master] || ($pin eq "A" && [string match scan_out_gate* [$inst getName]])) && $depth < 16} {
      lassign [chain_step [[$inst findITerm Y] getNet] [expr {$depth + 1}]] further reached
      if {$further ne ""} { set successor $further }
      if {$reached ne ""} { set ended $reached }
    }
  }
  list $successor $ended
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set lengths {}
set stitched 0
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set previous ""
  set ended 0
  set seen 0
  while {$net ne "NULL" && $seen < 100000} {
    incr seen
    lassign [chain_step $net] successor ended
    if {$ended ne "" || $successor eq ""} break
    set inst [$successor getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Q] getNet]
      set crossing 1
      continue
    }
    set domain [flop_domain $inst]
    if {$previous ne "" && $domain ne [flop_domain $previous] && ![info exists crossing]} {
      lappend chain_faults "chain $chain passes from [flop_domain $previous] to $domain without a lockup latch"
    }
    unset -nocomplain crossing
    incr length
    set previous $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$ended ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  } elseif {$previous ne "" && [first_stage $previous]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$previous getName]"
  }
  lappend lengths $length
  incr stitched $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$stitched != $scan_flops} {
  lappend chain_faults "$stitched of $scan_flops scan flops lie on the chains"
}
if {$longest > 1.1 * $shortest} {
  lappend chain_faults "chains range from $shortest to $longest flops"
}
rule scan_chains [expr {![llength $chain_faults]}] [expr {[llength $chain_faults] ? [join $chain_faults {; }] : "8 chains of $shortest to $longest flops, all $scan_flops scan flops, lockup latches at every change of tree"}]
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} { incr plain }
}
rule scan_flops [expr {$plain == 0}] "$plain plain flops left beside the reset synchronizers' own"

# scan_en drives its loads through a buffer tree
set enable [[$block findBTerm scan_en] getNet]
set direct [llength [$enable getITerms]]
proc enable_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr count [enable_loads [[$inst findITerm Y] getNet]]
    } else {
      incr count
    }
  }
  return $count
}
set reached [enable_loads $enable]
rule scan_enable [expr {$direct <= 32 && $reached >= $scan_flops}] "the port drives $direct pins, its tree $reached scan and gate pins"

if {$faults} {
  puts "check_floorplan: $faults rules fail"
  exit 1
}
puts "check_floorplan: all rules pass"
