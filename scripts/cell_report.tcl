set check_key cell_report
source [file join [file dirname [info script]] check_setup.tcl]

# cells by threshold voltage
# Every standard cell must carry one of the kit's flavour suffixes; a name without one stops the report.
set counts [dict create R 0 L 0 SL 0]
set areas [dict create R 0.0 L 0.0 SL 0.0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_um2 $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[physical_only $master]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    give_up "cell [$inst getName] has master [$master getName], of no known threshold voltage"
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
  set cell_area [expr {$cell_area + $area}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  give_up "$::env(CHECK_DEF) holds no standard cells"
}

# utilization counts cells, taps and macros over the core, as the placement check of sign-off does
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]

puts "cell_report on [file tail $::env(CHECK_DEF)]"
puts [format "%-6s %8s %7s %10s %7s" flavour cells share "area um2" share]
foreach flavour {R L SL} name {RVT LVT SLVT} {
  puts [format "%-6s %8d %6.1f%% %10.1f %6.1f%%" $name [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $cells}] [dict get $areas $flavour] \
    [expr {100 * [dict get $areas $flavour] / $cell_area}]]
}
puts [format "%-6s %8d %7s %10.1f" all $cells "" $cell_area]
puts [format "utilization %.1f%% of a %.0f um2 core (cells %.0f, taps %.0f, macros %.0f um2)" \
  $utilization $core_area $cell_area $tap_area $macro_area]

# the specification's limit
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$slvt_share > 28.0} {
  puts [format "cell_report  SLVT is %.1f%% of %d cells, over the limit of 28%%" $slvt_share $cells]
  puts "cell_report: FAIL"
  exit 1
}
puts [format "cell_report: PASS (SLVT %.1f%% of cells, limit 28%%)" $slvt_share]
