source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] routed.tcl]
set ::clock_tree_built 1
read_constraints $::env(FLOW_FUNC_SDC) func
read_constraints $::env(FLOW_SHIFT_SDC) shift
set_routing_layers -signal M2-M7 -clock M5-M6
set block [ord::get_db_block]
set db [ord::get_db]
set reports $out/reports

# A functional ECO at its points of change on the routed database: new cells (registers, their input
# gates and the gates at the points) and load pins moved from one net to another, as the edit list names
# them. Every start cell keeps its master and place; the new cells are legalized with every start cell
# locked, fill is taken out only where a new cell lands, and only the nets whose pins change are routed
# again.
source $::env(ECO_CONES)

source [file join [file dirname [info script]] eco_points_procs.tcl]
# the whole buffered tree of a net's value: up through buffers and pairs of inverters to its top, then
# every copy below the top through the same
proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
proc is_kind {inst kind} {
  expr {$inst ne "NULL" && [regexp "^$kind" [[$inst getMaster] getName]]}
}
proc tree_copies {net} {
  set top $net
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_inst $top]
    if {[is_kind $driver BUF]} {
      set top [single_input $driver]
    } elseif {[is_kind $driver INV] && [is_kind [driver_inst [single_input $driver]] INV]} {
      set top [single_input [driver_inst [single_input $driver]]]
    } else {
      break
    }
  }
  set found [list $top]
  set index 0
  while {$index < [llength $found]} {
    set current [lindex $found $index]
    incr index
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set outputs {}
      if {[is_kind $inst BUF]} {
        set outputs [list $inst]
      } elseif {[is_kind $inst INV]} {
        foreach inner [$inst getITerms] {
          if {[$inner isOutputSignal] && [$inner getNet] ne "NULL"} {
            foreach second [[$inner getNet] getITerms] {
              if {[$second isInputSignal] && [is_kind [$second getInst] INV]} {
                lappend outputs [$second getInst]
              }
            }
          }
        }
      }
      foreach out_inst $outputs {
        foreach output [$out_inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $found [$output getNet]] < 0} {
            lappend found [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}

set pins_before [net_pins]
set places_before [cell_places]
global_route -start_incremental

# new cells, unplaced, and the nets that the edit names
set new_nets [dict create]
proc edit_net {name} {
  global new_nets prefix
  if {[dict exists $new_nets $name]} {
    return [dict get $new_nets $name]
  }
  set net [find_net $name]
  if {$net eq "NULL"} {
    puts "Error: the edit names a net $name that the database lacks"
    exit 1
  }
  return $net
}
set prefix $::env(FLOW_ECO_PREFIX)
set new_insts {}
set peers [dict create]
foreach entry $eco_new_cells {
  lassign $entry name master pins peer_list
  if {[find_inst $name] ne "NULL"} {
    puts "Error: the database already holds a cell $name"
    exit 1
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    puts "Error: cannot create $name of $master"
    exit 1
  }
  lappend new_insts $inst
  dict set peers $inst $peer_list
  foreach {pin net} $pins {
    if {[[$inst findITerm $pin] isOutputSignal] && ![dict exists $new_nets $net]} {
      if {![string match $prefix* $net]} {
        puts "Error: new net $net lacks the prefix $prefix"
        exit 1
      }
      dict set new_nets $net [odb::dbNet_create $block $net]
    }
  }
}
# outputs and the inputs that read new nets are connected now, the others once the cells have places
foreach entry $eco_new_cells {
  lassign $entry name master pins peer_list
  set inst [find_inst $name]
  foreach {pin net} $pins {
    if {[dict exists $new_nets $net]} {
      [$inst findITerm $pin] connect [dict get $new_nets $net]
    }
  }
}
# moved load pins, each checked against the net that the edit read it on
set moved_pins 0
foreach entry $eco_rewired {
  lassign $entry cell pin old new
  set inst [find_inst $cell]
  if {$inst eq "NULL"} {
    puts "Error: no cell $cell in the database"
    exit 1
  }
  set iterm [$inst findITerm $pin]
  set current [$iterm getNet]
  if {$current eq "NULL" || [$current getName] ne [string map {\\ {}} $old]} {
    puts "Error: $cell/$pin is not on the net $old that the edit read"
    exit 1
  }
  $iterm disconnect
  $iterm connect [edit_net $new]
  incr moved_pins
}
# Each new cell stands at the centre of the start cells that it connects to; cells that only meet other
# new cells follow them.
set anchor [dict create]
proc cell_points {inst} {
  global anchor places_before
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      if {[dict exists $anchor $peer]} {
        lappend points [dict get $anchor $peer]
      } elseif {[dict exists $places_before [$peer getName]] && ![is_fill $peer]} {
        # the driver of a wide net, a reset tree's say, does not pull the cell away from its loads
        if {[$other isOutputSignal] && [llength [$net getITerms]] > 8} {
          continue
        }
        lappend points [centre $peer]
      }
    }
  }
  return $points
}
set pending $new_insts
while {[llength $pending]} {
  set left {}
  foreach inst $pending {
    set points [cell_points $inst]
    if {![llength $points]} {
      lappend left $inst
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
    puts "Error: new cells that meet no placed cell: [lmap inst $left {$inst getName}]"
    exit 1
  }
  set pending $left
}
# Inputs of the new cells from a copy of the net that the edit names in its buffered tree (buffers and
# pairs of inverters, up and down): the copy that the pins moved onto the cell's output read before,
# nearest first, so that a term keeps the arrival of the read that it replaces (a copy deeper in a reset
# tree arrives hundreds of ps later); else the nearest copy, so that no long wire loads the tree's top.
set earlier [dict create]
foreach entry $eco_rewired {
  lassign $entry cell pin old new
  dict lappend earlier [string map {\\ {}} $new] [string map {\\ {}} $old]
}
foreach entry $eco_new_cells {
  lassign $entry name master pins peer_list
  set inst [find_inst $name]
  set before {}
  foreach {pin net} $pins {
    if {[[$inst findITerm $pin] isOutputSignal] && [dict exists $earlier [string map {\\ {}} $net]]} {
      lappend before {*}[dict get $earlier [string map {\\ {}} $net]]
    }
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[dict exists $new_nets $net]} {
      continue
    }
    set chosen ""
    lassign [dict get $anchor $inst] x y
    set best_distance inf
    set tree [tree_copies [edit_net $net]]
    set read_before [lmap copy $tree {expr {[lsearch -exact $before [$copy getName]] >= 0 ? $copy : [continue]}}]
    foreach copy [expr {[llength $read_before] ? $read_before : $tree}] {
      set driver [driver_point $copy]
      if {$driver eq ""} continue
      set distance [expr {abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y)}]
      if {$distance < $best_distance} {
        set chosen $copy
        set best_distance $distance
      }
    }
    if {$chosen eq ""} {
      set chosen [edit_net $net]
    }
    $iterm connect $chosen
  }
}
# a new register takes the clock leaf net of the nearest register of its own end
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set registers [base_name [$inst getName]] $inst
  }
}
foreach inst $new_insts {
  if {![llength [dict get $peers $inst]]} continue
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
  puts "eco: register [$inst getName] on clock net [$clock getName] of $best"
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is left unconnected"
      exit 1
    }
  }
  lassign [dict get $anchor $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
# every net that is read keeps a driver; start cells that the moves left without loads stay, and are
# counted
set unloaded 0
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
  if {$driven && !$read && [dict exists $pins_before [$net getName]]
      && [llength [dict get $pins_before [$net getName]]] > 1} {
    incr unloaded
  }
}
puts "eco: [llength $new_insts] cells added, $moved_pins load pins moved, $unloaded start nets left without loads"

# Fill goes only where a new cell lands: the sites under it and a cell's width beside it.
set fill_removed [take_fill $new_insts]
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set displacement 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  lassign [dict get $anchor $inst] ax ay
  set distance [expr {(abs($x - $ax) + abs($y - $ay)) / 1000.0}]
  set displacement [expr {max($displacement, $distance)}]
  puts [format "eco: placed %s %s at %.2f %.2f um, %.2f um from its anchor" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $distance]
}
puts [format "eco: %d fill cells taken out where new cells land; largest move from an anchor %.2f um" \
  $fill_removed $displacement]

# Wires go from every net whose pins changed or whose cells moved or changed master.
set places_after [cell_places]
set moved_cells 0
dict for {name place} $places_after {
  if {[dict exists $places_before $name] && [dict get $places_before $name] ne $place
      && ![is_fill [$block findInst $name]]} {
    puts "eco: moved or resized $name"
    incr moved_cells
  }
}
set rerouted 0
dict for {name names} [net_pins] {
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names}]
  if {$touched} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: routed again $name"
    incr rerouted
  }
}
puts "eco: $moved_cells start cells moved or resized; $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

filler_placement [fill_cells]
global_connect
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64
puts "eco: [router_violations $reports/${stage}_drc.rpt] router violations after detailed routing"
save_stage $stage
extract_and_report eco $reports/${stage}
