source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] routed.tcl]
set ::clock_tree_built 1
read_constraints $::env(FLOW_FUNC_SDC) func
read_constraints $::env(FLOW_SHIFT_SDC) shift
set_routing_layers -signal M2-M7 -clock M5-M6
set reports $out/reports

# checks of the routed database
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/${stage}_drc.rpt
set violations [router_violations $reports/${stage}_drc.rpt]
set antennas [check_antennas -report_file $reports/${stage}_antenna.rpt]
puts "finish: $violations router violations, $antennas antenna violations (the kit has no antenna rules)"
foreach net {VDD VSS} {
  check_power_grid -net $net
}
if {$violations} {
  puts "Error: the routed database has $violations router violations"
  exit 1
}

# The database and DEF are written before extraction, which would drop the router's patches.
save_stage final
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
lassign [hold_share] count area total share
puts [format "finish: hold cells %d, %.1f um2 of %.1f um2 of standard cells (%.2f%%)" $count $area $total $share]
