source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_constraints $::env(FLOW_FUNC_SDC) func
read_constraints $::env(FLOW_SHIFT_SDC) shift
set_routing_layers -signal M2-M7 -clock M5-M6

# An ECO is a file of edits on the routed database (cell swaps, buffers, reconnections), named by
# FLOW_ECO. Cells that the edits leave alone are locked around the placement, so that only new and
# resized ones move, and only the nets that the edits touch are routed again.
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend kept $inst
  }
}
global_route -start_incremental
foreach inst $kept {
  $inst setPlacementStatus LOCKED
}
if {[info exists ::env(FLOW_ECO)] && $::env(FLOW_ECO) ne ""} {
  source $::env(FLOW_ECO)
}
detailed_placement
foreach inst $kept {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $out/reports/${stage}_drc.rpt
save_stage 6_eco
