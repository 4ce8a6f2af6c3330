source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] routed.tcl]
set ::clock_tree_built 1
read_constraints $::env(FLOW_FUNC_SDC) func
read_constraints $::env(FLOW_SHIFT_SDC) shift
set_routing_layers -signal M2-M7 -clock M5-M6
set block [ord::get_db_block]
set reports $out/reports

# timing of the routed database on extracted parasitics
extract_corners $reports/${stage}_before.spef

# Hold is held to a margin here, since with all corners in one session the fast corner reads up to 7 ps
# better than in a session of its own, as sign-off times it.
set hold_margin 8
set failing 0
foreach scene [get_scenes {func_* shift_*}] {
  set name [get_name $scene]
  if {[worst_slack -max -scene $name] < 0 || [worst_slack -min -scene $name] < $hold_margin} {
    puts [format "eco: %s short of its margins, setup WNS %.1f ps, hold WNS %.1f ps" $name [worst_slack -max -scene $name] \
      [worst_slack -min -scene $name]]
    set failing 1
  }
}
# limits of slew, capacitance and fanout, with the test controls free, as the final report reads them
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
set_mode func
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set over [regexp -all {VIOLATED} $limits]
read_constraints $::env(FLOW_FUNC_SDC) func
read_constraints $::env(FLOW_SHIFT_SDC) shift
if {$over} {
  puts "eco: $over pins over a limit of slew, capacitance or fanout"
  set failing 1
}

set edits [expr {[info exists ::env(FLOW_ECO)] && $::env(FLOW_ECO) ne ""}]
if {!$failing && !$edits} {
  puts "eco: every scene meets setup, and hold with $hold_margin ps in hand; the routed database stands"
  save_stage 6_eco
  exit
}

# An ECO round: edits from FLOW_ECO (cell swaps, buffers, reconnections) and repair on the extracted
# parasitics. Only the nets that it touches are routed again.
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

remove_fillers
set pins_before [net_pins]
set places_before [cell_places]
global_route -start_incremental
if {$edits} {
  source $::env(FLOW_ECO)
}
if {$failing} {
  run_hook eco

  # The scan_en tree is freed, and its case lifted, for one repair of the limits, as at the tree stage.
  if {$over} {
    unset_dont_touch [get_cells scan_enable_*]
    unset_dont_touch [get_nets scan_enable_*]
    foreach mode {func shift} {
      set_mode $mode
      unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    repair_design -slew_margin 10
    read_constraints $::env(FLOW_FUNC_SDC) func
    read_constraints $::env(FLOW_SHIFT_SDC) shift
    set_mode func
    set_dont_touch [get_cells scan_enable_*]
    set_dont_touch [get_nets scan_enable_*]
  }
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
}

# Cells that the round left alone are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires go from every net whose pins changed or whose cells moved or changed size.
set places_after [cell_places]
set moved [dict create]
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set moved $name 1
  }
}
set rerouted 0
dict for {name names} [net_pins] {
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names}]
  foreach pin $names {
    if {[dict exists $moved [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
      set touched 1
    }
  }
  set net [$block findNet $name]
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $moved] cells new, moved or resized; $rerouted nets routed again"
global_route -end_incremental

filler_placement [fill_cells]
global_connect
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64
puts "eco: [router_violations $reports/${stage}_drc.rpt] router violations after detailed routing"
save_stage 6_eco
extract_and_report eco $reports/${stage}
