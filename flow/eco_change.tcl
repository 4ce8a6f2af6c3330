source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] routed.tcl]
set ::clock_tree_built 1
read_constraints $::env(FLOW_FUNC_SDC) func
read_constraints $::env(FLOW_SHIFT_SDC) shift
set_routing_layers -signal M2-M7 -clock M5-M6
set block [ord::get_db_block]
set reports $out/reports

# A functional ECO on the routed database. The changed registers and their new input cones come from
# the resynthesized netlist; every other cell keeps its master and place, and only the nets whose pins
# change are routed again.
source $::env(ECO_CONES)

proc base_name {name} {
  regsub {\$_[A-Za-z0-9_]+_$} [string map {\\ {}} $name] {} base
  return $base
}
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}
}
proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}
proc output_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set registers [base_name [$inst getName]] $inst
  }
}

# A cone input may be taken from the net itself or from any buffered copy of it, whichever has its
# driver nearest to the cell that reads it.
proc copies {net} {
  set found [list $net]
  set index 0
  while {$index < [llength $found]} {
    set current [lindex $found $index]
    incr index
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [output_iterms [$iterm getInst]] {
          if {[$output getNet] ne "NULL"} {
            lappend found [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
proc nearest_copy {net point} {
  lassign $point x y
  set best $net
  set best_distance inf
  foreach copy [copies $net] {
    set driver ""
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [centre [$iterm getInst]]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$copy getBTerms] {
        set box [$bterm getBBox]
        set driver [list [$box xMin] [$box yMin]]
      }
    }
    if {$driver eq ""} continue
    set distance [expr {abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y)}]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

# state before the change, to find what moved and which nets changed
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set pins_before [net_pins]
set places_before [cell_places]
global_route -start_incremental

# changed registers, in the place of the old ones
set db [ord::get_db]
set sweep {}
set new_insts {}
set anchor [dict create]
set kept {}
set created {}
set peers [dict create]
foreach entry $eco_registers {
  lassign $entry base name master pins mode
  if {[lindex $mode 0] eq "keep"} {
    set inst [dict get $registers $base]
    foreach {pin conn} $pins {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        lappend sweep [[$iterm getNet] getName]
      }
      $iterm disconnect
    }
    puts "eco: $base keeps [[$inst getMaster] getName] [$inst getName], [expr {[llength $pins] / 2}] pins connected again"
    lappend kept $inst
    dict set anchor $inst [centre $inst]
    continue
  }
  if {[lindex $mode 0] eq "new"} {
    if {[dict exists $registers $base]} {
      puts "Error: register $base is already in the database"
      exit 1
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    dict set registers $base $inst
    lappend created $inst
    lappend new_insts $inst
    dict set peers $inst [lrange $mode 1 end]
    continue
  }
  if {![dict exists $registers $base]} {
    puts "Error: no register $base in the database"
    exit 1
  }
  set old [dict get $registers $base]
  set location [$old getLocation]
  set outputs {}
  foreach iterm [output_iterms $old] {
    lappend outputs [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set clock [[$old findITerm CLK] getNet]
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend sweep [[$iterm getNet] getName]
    }
  }
  puts "eco: $base [[$old getMaster] getName] [$old getName] -> $master $name"
  odb::dbInst_destroy $old
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm CLK] connect $clock
  foreach {pin net} $outputs {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  dict set registers $base $inst
  lappend new_insts $inst
  dict set anchor $inst [centre $inst]
}

# cone cells, each first placed beside the registers that it serves
set cone_nets [dict create]
proc cone_net {name} {
  global cone_nets block
  if {![dict exists $cone_nets $name]} {
    dict set cone_nets $name [odb::dbNet_create $block $name]
  }
  dict get $cone_nets $name
}
set cells [dict create]
foreach entry $eco_cells {
  lassign $entry name master source pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict set cells $name [list $inst $pins]
  lappend new_insts $inst
}
foreach entry $eco_registers {
  lassign $entry base name master pins
  foreach {pin conn} $pins {
    if {[lindex $conn 0] eq "net"} {
      [[dict get $registers $base] findITerm $pin] connect [cone_net [lindex $conn 1]]
    }
  }
}
# A created register's output net takes its name with every character but letters, digits and the
# underscore replaced, since a slash or a dollar in a net name reads as hierarchy or breaks a reader.
proc created_net {name pin} {
  regsub -all {[^A-Za-z0-9_]} "${name}_$pin" _ net
  return $net
}
set created_bases [dict create]
foreach inst $created {
  dict set created_bases [base_name [$inst getName]] $inst
  foreach iterm [output_iterms $inst] {
    $iterm connect [cone_net [created_net [$inst getName] [[$iterm getMTerm] getName]]]
  }
}
proc created_output {conn} {
  global created_bases
  if {[lindex $conn 0] ne "reg" || ![dict exists $created_bases [lindex $conn 1]]} {
    return ""
  }
  cone_net [created_net [[dict get $created_bases [lindex $conn 1]] getName] [lindex $conn 2]]
}
foreach entry $eco_registers {
  lassign $entry base name master pins
  foreach {pin conn} $pins {
    set net [created_output $conn]
    if {$net ne ""} {
      [[dict get $registers $base] findITerm $pin] connect $net
    }
  }
}

# Each cell goes to the mean place of the registers whose cones it is in, found from its loads.
proc cone_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}
dict for {name record} $cells {
  lassign $record inst pins
  foreach {pin conn} $pins {
    if {[lindex $conn 0] eq "net"} {
      [$inst findITerm $pin] connect [cone_net [lindex $conn 1]]
    } elseif {[created_output $conn] ne ""} {
      [$inst findITerm $pin] connect [created_output $conn]
    }
  }
}
foreach inst $created {
  dict set cells [$inst getName] [list $inst {}]
}
set pending [dict keys $cells]
while {[llength $pending]} {
  set left {}
  foreach name $pending {
    lassign [dict get $cells $name] inst pins
    set points {}
    foreach iterm [output_iterms $inst] {
      if {[$iterm getNet] eq "NULL"} continue
      foreach load [cone_loads [$iterm getNet]] {
        if {[dict exists $anchor $load]} {
          lappend points [dict get $anchor $load]
        }
      }
    }
    if {![llength $points]} {
      lappend left $name
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set anchor $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  if {[llength $left] == [llength $pending]} {
    puts "Error: cone cells that serve no changed register: $left"
    exit 1
  }
  set pending $left
}
proc driver_net {conn point} {
  global block
  set inst [$block findInst [lindex $conn 1]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $conn 1]]]
  }
  if {$inst eq "NULL" || [[$inst findITerm [lindex $conn 2]] getNet] eq "NULL"} {
    puts "Error: no net on [lindex $conn 1]/[lindex $conn 2]"
    exit 1
  }
  nearest_copy [[$inst findITerm [lindex $conn 2]] getNet] $point
}
foreach inst $created {
  lassign [dict get $anchor $inst] x y
  set best ""
  set best_distance inf
  foreach peer [dict get $peers $inst] {
    if {![dict exists $registers $peer]} continue
    lassign [centre [dict get $registers $peer]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "Error: no register to take the clock of [$inst getName] from"
    exit 1
  }
  set clock [[[dict get $registers $best] findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  puts "eco: created [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um, clock net [$clock getName] of $best"
}
# Kept and created registers take their inputs from layout nets here; a created register is not placed
# yet, so the place of its loads stands for it.
foreach entry $eco_registers {
  lassign $entry base name master pins mode
  if {[lindex $mode 0] ni {keep new}} continue
  set inst [dict get $registers $base]
  set point [expr {[lindex $mode 0] eq "new" ? [dict get $anchor $inst] : [centre $inst]}]
  foreach {pin conn} $pins {
    set kind [lindex $conn 0]
    if {$kind eq "drv"} {
      [$inst findITerm $pin] connect [driver_net $conn $point]
    } elseif {$kind eq "reg" && [created_output $conn] eq ""} {
      [$inst findITerm $pin] connect [nearest_copy [[[dict get $registers [lindex $conn 1]] findITerm [lindex $conn 2]] getNet] $point]
    } elseif {$kind eq "port"} {
      [$inst findITerm $pin] connect [nearest_copy [[$block findBTerm [lindex $conn 1]] getNet] $point]
    }
  }
}
dict for {name record} $cells {
  lassign $record inst pins
  lassign [dict get $anchor $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin conn} $pins {
    set kind [lindex $conn 0]
    if {$kind eq "net" || [created_output $conn] ne ""} {
      continue
    } elseif {$kind eq "drv"} {
      [$inst findITerm $pin] connect [driver_net $conn [list $x $y]]
    } elseif {$kind eq "reg"} {
      lassign $conn kind base driver_pin
      if {![dict exists $registers $base]} {
        puts "Error: no register $base in the database"
        exit 1
      }
      set net [[[dict get $registers $base] findITerm $driver_pin] getNet]
      [$inst findITerm $pin] connect [nearest_copy $net [list $x $y]]
    } elseif {$kind eq "port"} {
      set bterm [$block findBTerm [lindex $conn 1]]
      if {$bterm eq "NULL"} {
        puts "Error: no port [lindex $conn 1]"
        exit 1
      }
      [$inst findITerm $pin] connect [nearest_copy [$bterm getNet] [list $x $y]]
    } else {
      puts "Error: cannot connect $name/$pin to $conn"
      exit 1
    }
  }
}
# Every pin that the edit names must now be connected.
foreach entry $eco_registers {
  lassign $entry base name master pins
  foreach {pin conn} $pins {
    if {[[[dict get $registers $base] findITerm $pin] getNet] eq "NULL"} {
      puts "Error: $base/$pin is left unconnected"
      exit 1
    }
  }
}
dict for {name record} $cells {
  lassign $record inst pins
  foreach {pin conn} $pins {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      puts "Error: $name/$pin is left unconnected"
      exit 1
    }
  }
}
puts "eco: [expr {[llength $eco_registers] - [llength $kept] - [llength $created]}] registers replaced, [llength $kept] kept, [llength $created] created, [expr {[dict size $cells] - [llength $created]}] cone cells added"

# Cells of the old cones that now drive nothing are removed, back to registers and ports.
set removed 0
while {[llength $sweep]} {
  set next {}
  foreach name $sweep {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq "" || [is_register $driver]} continue
    # A cell with more than one output (a full adder's sum and carry) stays while any output is read.
    set read 0
    foreach output [output_iterms $driver] {
      set other [$output getNet]
      if {$other eq "NULL" || $other eq $net} continue
      if {[llength [$other getBTerms]]} {
        set read 1
      }
      foreach iterm [$other getITerms] {
        if {[$iterm isInputSignal]} {
          set read 1
        }
      }
    }
    if {$read} continue
    set others {}
    foreach output [output_iterms $driver] {
      set other [$output getNet]
      if {$other ne "NULL" && $other ne $net} {
        lappend others $other
      }
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [[$iterm getNet] getName]
      }
    }
    puts "eco: removed [[$driver getMaster] getName] [$driver getName]"
    odb::dbInst_destroy $driver
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    foreach other $others {
      if {[$other getWire] ne "NULL"} {
        odb::dbWire_destroy [$other getWire]
      }
      odb::dbNet_destroy $other
    }
    incr removed
  }
  set sweep [lsort -unique $next]
}
puts "eco: $removed cells of the old cones removed"
# No net that a cell reads may be left without a driver.
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  set driven 0
  set read 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } elseif {[$iterm isInputSignal]} {
      set read 1
    }
  }
  if {$read && !$driven} {
    puts "Error: net [$net getName] is read but has no driver after the edit"
    exit 1
  }
}

# Fill beside each new cell is taken out, and only the new cells are legalized. A change of thousands of
# cells takes all fill out, since the windows alone left too little room and pushed cells far from their
# loads.
set windows {}
if {[info exists ::env(FLOW_ECO_FILL)] && $::env(FLOW_ECO_FILL) eq "all"} {
  set die [$block getDieArea]
  lappend windows [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lappend windows [list [expr {$x - 2000}] [expr {$y - $height}] [expr {$x + $width + 2000}] [expr {$y + 2 * $height}]]
}
set fill_removed 0
foreach other [$block getInsts] {
  if {![is_fill $other]} continue
  set box [$other getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $other
      incr fill_removed
      break
    }
  }
}
# The synthesized logic of a large change drives its fanouts unbuffered, from the places of the loads. Only
# the new cells are repaired, on placement parasitics, before they are legalized and routed. Routing cost
# the first such repair about 80 ps at SS, so setup is repaired with that margin.
set repair [expr {[info exists ::env(FLOW_ECO_REPAIR)] && $::env(FLOW_ECO_REPAIR)}]
if {$repair} {
  set kept_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $places_before [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept_cells $inst
    }
  }
  estimate_parasitics -placement
  repair_design -slew_margin 10
  repair_timing -setup -setup_margin 80 -skip_remap
  foreach inst $kept_cells {
    $inst setDoNotTouch 0
  }
  set new_insts [lmap inst [$block getInsts] {
    expr {[dict exists $places_before [$inst getName]] ? [continue] : $inst}
  }]
}
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  set unchanged [expr {![dict exists $is_new $inst]}]
  if {$repair} {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set unchanged [expr {[dict exists $places_before $name] && [dict get $places_before $name] eq $place}]
  }
  if {$unchanged && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New cells of a large change are padded while they are legalized, so that they spread from the places
# of their loads instead of filling every site there, where the router found more nets than tracks.
set padding [expr {[info exists ::env(FLOW_ECO_PADDING)] ? $::env(FLOW_ECO_PADDING) : 0}]
if {$padding} {
  set_placement_padding -instances [lmap inst $new_insts {$inst getName}] -left $padding -right $padding
}
detailed_placement
if {$padding} {
  set_placement_padding -instances [lmap inst $new_insts {$inst getName}] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: $fill_removed fill cells taken out beside the new cells"

# Wires go from every net whose pins changed or whose cells moved or changed master.
set places_after [cell_places]
set moved [dict create]
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set moved $name 1
  }
}
set rerouted 0
set moved_cells 0
dict for {name place} $places_after {
  if {[dict exists $places_before $name] && [dict get $places_before $name] ne $place
      && ![is_fill [$block findInst $name]]} {
    puts "eco: moved or resized $name"
    incr moved_cells
  }
}
dict for {name names} [net_pins] {
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names}]
  foreach pin $names {
    if {[dict exists $moved [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
      set touched 1
    }
  }
  set net [$block findNet $name]
  if {$touched} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: routed again $name"
    incr rerouted
  }
}
puts "eco: $moved_cells start cells moved or resized; $rerouted nets routed again"
global_route -end_incremental

filler_placement [fill_cells]
global_connect
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64
puts "eco: [router_violations $reports/${stage}_drc.rpt] router violations after detailed routing"
save_stage $stage
extract_and_report eco $reports/${stage}
