source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_constraints $::env(FLOW_FUNC_SDC) func

# The placer spreads the cells to this density where the core has room.
set density 0.6

if {$stage eq "2_scan"} {
  # first placement, for the chains
  global_placement -density $density
  stitch_scan_chains
  build_scan_enable_tree
  save_stage 2_scan
  exit
}

# timing-driven placement
# The placer starts from the first placement, now with the chains, scan flops and clock gates in.
run_hook place
global_placement -timing_driven -density $density -skip_initial_place

repair_design
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] checks.tcl]
save_stage 3_place
