source [file join [file dirname [info script]] setup.tcl]
read_constraints $::env(FLOW_FUNC_SDC) func
read_constraints $::env(FLOW_SHIFT_SDC) shift

# clock trees
# One tree a functional clock from its mux, of LVT buffers, estimated on M5 whose resistance is a third
# of the platform's clock figure. Trunks route on M5 and M6 at double width and spacing.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M6
create_ndr -name clock_double -width {M5:M6 *2} -spacing {M5:M6 *2}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
run_hook cts
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 40 -apply_ndr none
assign_ndr -ndr clock_double -all_clocks

# The port budgets follow the tree from here on: the constraints are read again, so that each port
# delay counts from the register nearest the mean arrival of its clock.
set ::clock_tree_built 1
read_constraints $::env(FLOW_FUNC_SDC) func
read_constraints $::env(FLOW_SHIFT_SDC) shift
estimate_parasitics -placement

# timing repair
# Hold is repaired in both modes at all three corners with 5 ps in hand; the cells that it adds are
# counted against the budget of 10% of the standard-cell area.
set block [ord::get_db_block]
repair_timing -setup
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "cts: hold cells %.0f um2 of %.0f um2 (%.1f%%)" $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]

set reports $out/reports
file delete $reports/${stage}_slack.rpt $reports/${stage}_skew.rpt $reports/${stage}_latency.rpt
puts [format "cts: worst over the scenes: setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach scene [get_scenes {func_* shift_*}] {
  set name [get_name $scene]
  report_checks -scenes $name -path_delay min_max -format slack_only >> $reports/${stage}_slack.rpt
  report_clock_skew -scenes $name -digits 1 >> $reports/${stage}_skew.rpt
  report_clock_latency -scenes $name -digits 1 >> $reports/${stage}_latency.rpt
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold.rpt
save_stage 4_cts
