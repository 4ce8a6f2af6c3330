source [file join [file dirname [info script]] setup.tcl]

# After the tree the constraints propagate the clocks and count port budgets from the tree's registers.
set ::clock_tree_built [expr {$stage ne "3_congestion"}]
read_constraints $::env(FLOW_FUNC_SDC) func
if {$::clock_tree_built} {
  read_constraints $::env(FLOW_SHIFT_SDC) shift
  set_routing_layers -signal M2-M7 -clock M5-M6
}

# global routing
# Adjustments leave room on the lower layers for pin access.
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
set reports $out/reports
global_route -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps after global routing" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {$stage eq "3_congestion"} {
  exit
}

# repair on the global routes, then detailed routing
run_hook route
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -allow_congestion
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64
check_placement
file delete $reports/${stage}_slack.rpt
foreach scene [get_scenes {func_* shift_*}] {
  report_checks -scenes [get_name $scene] -path_delay min_max -format slack_only >> $reports/${stage}_slack.rpt
}
puts [format "route: worst over the scenes on global-route estimates: setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
save_stage 5_route
file copy -force $out/5_route.def $out/final.def
