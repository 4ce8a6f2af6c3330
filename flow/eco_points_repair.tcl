source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] routed.tcl]
set ::clock_tree_built 1
read_constraints $::env(FLOW_FUNC_SDC) func
read_constraints $::env(FLOW_SHIFT_SDC) shift
set_routing_layers -signal M2-M7 -clock M5-M6
set block [ord::get_db_block]
set reports $out/reports
set prefix $::env(FLOW_ECO_PREFIX)

# Repair of a change made at its points, on the routed database with extracted parasitics. Only the
# change's own cells and nets may be sized or buffered: every start cell and net is held, so that the
# repair acts on the paths through the changed nets alone. Setup is repaired to the start's own worst
# slack at func SS, hold to a margin. Cells that the repair adds take the change's prefix, are legalized
# with every other cell locked, and fill goes only where they land; only the nets whose pins change are
# routed again.
source $::env(ECO_CONES)
set setup_margin $::env(FLOW_POINT_SETUP_MARGIN)
set hold_margin 8

source [file join [file dirname [info script]] eco_points_procs.tcl]

extract_corners $reports/${stage}_before.spef
foreach scene [get_scenes {func_* shift_*}] {
  set name [get_name $scene]
  puts [format "points: before repair %s setup WNS %.1f ps, hold WNS %.1f ps" $name \
    [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}

# the change's cells: those of the edit list; its nets: those that they drive
set change_cells [dict create]
foreach entry $eco_new_cells {
  set inst [find_inst [lindex $entry 0]]
  if {$inst eq "NULL"} {
    puts "Error: the database lacks the new cell [lindex $entry 0]"
    exit 1
  }
  dict set change_cells [$inst getName] 1
}
# Fill beside the change's cells goes first, so that the repair finds room to size them; the sites that
# stay free are filled again below.
set fill_freed [take_fill [lmap name [dict keys $change_cells] {$block findInst $name}]]
puts "points: $fill_freed fill cells taken out beside the change's cells before the repair"

# the change's nets: those that its cells drive, the start nets that new cells read, and the moved
# pins' old and new nets
set free_nets [dict create]
foreach name [dict keys $change_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    # a new register's clock leaf stays as the clock tree built it
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
      dict set free_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach entry $eco_rewired {
  dict set free_nets [string map {\\ {}} [lindex $entry 2]] 1
  dict set free_nets [string map {\\ {}} [lindex $entry 3]] 1
}
# The start cells that drive a changed net may be sized too: their load is what the edit changed.
set sized_start [dict create]
foreach name [dict keys $free_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![dict exists $change_cells [$inst getName]] && ![[$inst getMaster] isBlock]
        && ![regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      dict set sized_start [$inst getName] 1
    }
  }
}
puts "points: [dict size $sized_start] start cells drive a changed net and may be sized"
# Every other cell and net is held for the repair; what was held before stays so after it.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $change_cells [$inst getName]] && ![dict exists $sized_start [$inst getName]]
      && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set free 0
foreach net [$block getNets] {
  if {[dict exists $free_nets [$net getName]] && ![$net isSpecial]} {
    if {[$net isDoNotTouch]} {
      puts "Error: the changed net [$net getName] is held in the database"
      exit 1
    }
    incr free
  } elseif {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "points: [dict size $change_cells] cells and $free nets of the change free for repair, all others held"

set pins_before [net_pins]
set places_before [cell_places]
# Start cells are locked through the repair as well, since its own legalization would otherwise move
# them to make room.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $change_cells [$inst getName]] && ![dict exists $sized_start [$inst getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach object $held {
  $object setDoNotTouch 0
}

# the repair's own cells and nets take the change's prefix
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $places_before [$inst getName]]} {
    lappend added $inst
  }
}
set renamed 0
foreach inst $added {
  set name [$inst getName]
  if {![string match $prefix* $name]} {
    $inst rename ${prefix}repair_$name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![dict exists $pins_before [$net getName]]
        && ![string match $prefix* [$net getName]]} {
      $net rename ${prefix}repair_[$net getName]
      incr renamed
    }
  }
}
set resized 0
dict for {name place} $places_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "Error: the repair removed $name"
    exit 1
  }
  if {[lindex $place 0] ne [[$inst getMaster] getName]} {
    if {![dict exists $change_cells $name] && ![dict exists $sized_start $name]} {
      puts "Error: the repair resized the held start cell $name"
      exit 1
    }
    puts "points: resized [expr {[dict exists $sized_start $name] ? {start cell} : {}}] $name from [lindex $place 0] to [[$inst getMaster] getName]"
    incr resized
  }
}
puts "points: repair added [llength $added] cells and $renamed nets, resized $resized cells of the change and the start"

# Fill goes only where a repair cell lands or a cell of the change grew: the sites under it and a cell's
# width beside it.
set grown $added
dict for {name place} $places_before {
  set inst [$block findInst $name]
  if {[lindex $place 0] ne [[$inst getMaster] getName]} {
    lappend grown $inst
  }
}
set fill_removed [take_fill $grown]
# the repair's cells and the resized cells of the change are legalized, every other cell locked
set legal [dict create]
foreach inst $added {
  dict set legal [$inst getName] 1
}
dict for {name place} $places_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex $place 0] ne [[$inst getMaster] getName]} {
    dict set legal $name 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $legal [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
detailed_placement
# fill taken out above is no longer there to unlock
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "points: $fill_removed fill cells taken out where repair cells land or cells of the change grew"

set places_after [cell_places]
set moved 0
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    # fill taken out above
    continue
  }
  if {[dict get $places_after $name] ne $place && ![is_fill [$block findInst $name]]
      && ![dict exists $change_cells $name] && ![dict exists $sized_start $name]} {
    puts "Error: start cell $name moved or changed in the repair"
    exit 1
  }
}
set rerouted 0
dict for {name names} [net_pins] {
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names}]
  if {!$touched} {
    foreach pin $names {
      set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {[dict exists $places_before $cell] && [dict exists $places_after $cell]
          && [dict get $places_before $cell] ne [dict get $places_after $cell]} {
        set touched 1
      }
    }
  }
  if {$touched} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "points: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

filler_placement [fill_cells]
global_connect
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64
puts "points: [router_violations $reports/${stage}_drc.rpt] router violations after detailed routing"
save_stage $stage
extract_and_report points $reports/${stage}
