set block [ord::get_db_block]
set reports $out/reports
set faults {}

# timing
estimate_parasitics -placement
set_mode func
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold.rpt
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
puts [format "place: func setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (ideal clocks)" \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
with_output_to_variable area { report_design_area }
puts "place: [string trim $area]"

# unconstrained endpoints
# An endpoint counts only if neither mode times it, since shift leaves the paths from the functional
# ports to the bounds of their set_max_delay, and func the scan inputs.
read_constraints $::env(FLOW_SHIFT_SDC) shift
set untimed {}
foreach mode {func shift} {
  set_mode $mode
  set file $reports/${stage}_unconstrained_$mode.rpt
  check_setup -unconstrained_endpoints -verbose > $file
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] "\n"] {
    if {[string match "  *" $line]} {
      lappend names [string trim $line]
    }
  }
  close $channel
  dict set untimed $mode [lsort -unique $names]
}
set_mode func
set both {}
foreach name [dict get $untimed func] {
  if {[lsearch -sorted -exact [dict get $untimed shift] $name] >= 0} {
    lappend both $name
  }
}
if {[llength $both]} {
  lappend faults "[llength $both] endpoints are timed in neither mode, first [lindex $both 0]"
}

# macros: fixed in place, in the core, on the site grid, clear of each other, and turned only about y
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % 54 || [$box yMin] % 48} {
    lappend faults "macro $name is off the site and M4 grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# supplies: every supply pin on VDD or VSS, and each grid in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      incr loose
    }
  }
}
if {$loose} {
  lappend faults "$loose supply pins are not on their supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/${stage}_grid_$net.rpt} message]} {
    lappend faults "grid $net: $message"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "check: FAIL $fault"
  }
  write_db $out/${stage}_failed.odb
  exit 1
}
puts "check: placement, constraints, macros and supplies pass"
