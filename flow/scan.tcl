# scan twin of each plain flop
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} {
      lappend flops [list $inst [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]]
    }
  }
  foreach pair $flops {
    lassign $pair inst twin
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
  }
  global_connect
  puts "scan: [llength $flops] flops swapped for their scan twins"
}

proc clock_of {inst} {
  set clocks [get_property [get_pins [list [$inst getName]/CLK]] clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_full_name $clocks]
}

# A flop whose data input comes from a register of another clock is the first stage of a synchronizer.
proc first_synchronizer_stage {inst clock} {
  foreach start [get_fanin -to [get_pins [list [$inst getName]/D]] -startpoints_only] {
    foreach other [get_property $start clocks] {
      if {[get_full_name $other] ne $clock} {
        return 1
      }
    }
  }
  return 0
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# eight chains by location
# Flops are ordered by domain from west to east (clk_host, clk_core, clk_mac), each domain along
# serpentine strips from south to north, and the order is cut into eight chains of equal length. A DLLx1
# lockup latch, open while the launching clock is low, sits wherever a chain passes from one clock tree
# to another. No chain may end on the first stage of a synchronizer.
proc stitch_scan_chains {{chains 8} {strip 10.8}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set domains {clk_host clk_core clk_mac}
  set members [dict create]
  foreach domain $domains {
    dict set members $domain {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_of $inst]
    if {![dict exists $members $clock]} {
      puts "Error: scan flop [$inst getName] has clock '$clock'"
      exit 1
    }
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($strip * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend members $clock [list $row $key $inst $clock]
  }
  set order {}
  foreach domain $domains {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $members $domain]]] {
      lappend order [lrange $entry 2 3]
    }
  }
  set length [expr {int(ceil([llength $order] / double($chains)))}]

  set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
  set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
  set latches 0
  set report [open $::out/reports/scan_chains.txt w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set elements [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    while {[llength $elements] > 1 && [first_synchronizer_stage {*}[lindex $elements end]]} {
      set elements [lreplace $elements end-1 end [lindex $elements end] [lindex $elements end-1]]
    }
    set from [port_net "scan_in\[$chain\]"]
    set from_clock ""
    set from_inst ""
    set index 0
    foreach element $elements {
      lassign $element inst clock
      if {$from_clock ne "" && $clock ne $from_clock} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$index"]
        [$latch findITerm D] connect $from
        [$latch findITerm CLK] connect [[$from_inst findITerm CLK] getNet]
        $latch setLocation {*}[$from_inst getLocation]
        $latch setPlacementStatus PLACED
        set from [output_net $latch Q "scan_lockup_${chain}_${index}_q"]
        puts $report "$chain $index lockup [$latch getName] $from_clock $clock"
        incr latches
      }
      [$inst findITerm SI] connect $from
      puts $report "$chain $index flop [$inst getName] $clock"
      set from [output_net $inst QN "scan_chain_${chain}_$index"]
      set from_clock $clock
      set from_inst $inst
      incr index
    }

    # The chain's end reaches scan_out through an AND with scan_mode, so that the output is 0 in
    # functional mode as in the RTL, and known after reset although the last flop has no reset.
    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_buffer [$iterm getInst]
        $iterm disconnect
        if {[string match BUF* [[$tie_buffer getMaster] getName]]} {
          odb::dbInst_destroy $tie_buffer
        }
      }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    $gate setLocation {*}[$from_inst getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm Y] connect $out_net
    [$gate findITerm A] connect $from
    [$gate findITerm B] connect [port_net scan_mode]
    puts "scan: chain $chain has [llength $elements] flops"
  }
  close $report

  # tie cells left without loads
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
  global_connect
  puts "scan: [llength $order] flops in $chains chains, $latches lockup latches"
}

# scan_en buffer tree
# The enable is a constant in both modes, so no repair sees a limit on it. Its loads are grouped in the
# serpentine order of the chains, 40 to a BUFx4f at their centre, and the buffers of each level again,
# 12 to a BUFx8, until the port drives 12 or fewer. The tree is kept from later repairs.
proc build_scan_enable_tree {{leaf 40} {branch 12} {strip 10.8}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set port_net [[$block findBTerm scan_en] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set group $leaf
  set master [$db findMaster BUFx4f_ASAP7_75t_R]
  set level 0
  set buffers 0
  while {[llength $loads] > $branch} {
    set ordered {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set row [expr {int($y / ($strip * $dbu))}]
      lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
    set drivers {}
    for {set first 0} {$first < [llength $ordered]} {incr first $group} {
      set members [lrange $ordered $first [expr {$first + $group - 1}]]
      set name "scan_enable_${level}_[llength $drivers]"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set iterm [lindex $member 2]
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $port_net
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      lappend drivers [$buffer findITerm A]
      incr buffers
    }
    set loads $drivers
    set group $branch
    set master [$db findMaster BUFx8_ASAP7_75t_R]
    incr level
  }
  global_connect
  set_dont_touch [get_cells scan_enable_*]
  set_dont_touch [get_nets scan_enable_*]
  puts "scan: scan_en drives [llength $loads] buffers of a tree of $buffers in $level levels"
}
