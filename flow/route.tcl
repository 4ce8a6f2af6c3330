source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] routed.tcl]

# After the tree the constraints propagate the clocks and count port budgets from the tree's registers.
set ::clock_tree_built [expr {$stage ne "3_congestion"}]
read_constraints $::env(FLOW_FUNC_SDC) func
if {$::clock_tree_built} {
  read_constraints $::env(FLOW_SHIFT_SDC) shift
  set_routing_layers -signal M2-M7 -clock M5-M6
}
set block [ord::get_db_block]
set reports $out/reports

# global routing
# Adjustments leave room on the lower layers for pin access.
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps after global routing" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {$stage eq "3_congestion"} {
  exit
}

# repair on the global routes
# Setup at SS and hold in both modes at all three corners, with the margin of the tree stage.
run_hook route
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# fill
# Every gap in the rows gets a filler before detailed routing, so that each row's n-well runs whole from
# tap to tap and the router sees the fillers' metal. Wide decap cells keep the count of instances down.
filler_placement [fill_cells]
global_connect
check_placement

# global routing of the repaired placement, then detailed routing
global_route -allow_congestion -congestion_report_file $reports/${stage}_congestion_final.rpt \
  -guide_file $reports/${stage}.guide
detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64
puts "route: [router_violations $reports/${stage}_drc.rpt] router violations after detailed routing"

# ASAP7's technology LEF holds no antenna rules, so the check can find nothing; it runs to show that.
set antennas [check_antennas -report_file $reports/${stage}_antenna.rpt]
puts "route: $antennas antenna violations"

save_stage 5_route

# timing on the parasitics of the routed wires
extract_and_report route $reports/${stage}
