source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] routed.tcl]
read_constraints $::env(FLOW_FUNC_SDC) func
read_constraints $::env(FLOW_SHIFT_SDC) shift
set block [ord::get_db_block]
set db [ord::get_db]

# LVT clock cells
# The RTL's clock muxes and gates wrap RVT kit cells, which are swapped for LVT twins with the same pins
# before the tree is built. Each gate becomes an ICGx4, which drives the buffers of its branch with fewer
# levels than the RTL's ICGx1: that alone brought clk_host and clk_mac about 35 ps earlier. The cells are
# legalized with the port buffers.
# A faster grade may take SLVT for every clock cell (FLOW_CLOCK_VT=SL).
set clock_vt L
if {[info exists ::env(FLOW_CLOCK_VT)] && $::env(FLOW_CLOCK_VT) ne ""} {
  set clock_vt $::env(FLOW_CLOCK_VT)
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^ICGx\d+_ASAP7_75t_R$} $name]} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_$clock_vt]
    incr swapped
  } elseif {[string match *_clock_mux.u_cell [$inst getName]] && [regexp {^(AO22x\d+)_ASAP7_75t_R$} $name -> kind]} {
    $inst swapMaster [$db findMaster ${kind}_ASAP7_75t_$clock_vt]
    incr swapped
  }
}
puts "cts: $swapped clock muxes and gates swapped to [dict get {L LVT SL SLVT} $clock_vt]"

# Placement pulls each clock mux towards scan_clk and scan_mode in the middle of the north edge, which
# sent clk_host and clk_mac across half the die and back. Each mux now stands just inside the core
# beside its clock port, and its tree starts there.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {port mux} {clk_core u_core_clock_mux.u_cell clk_host u_host_clock_mux.u_cell clk_mac u_mac_clock_mux.u_cell} {
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set inst [$block findInst $mux]
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]
  $inst setLocation $x $y
}

# port buffers
# Every switching port gets a buffer of its own at its pin, so that no port meets logic directly.
buffer_ports -inputs -outputs

# scan enable
# The scan_en tree is built after the first placement and kept from repairs, and scan_en is constant in
# both modes, so no repair sees its limits. Timing-driven placement then moved the flops of some leaves
# apart, up to 160 um, which gave 450 to 500 ps of slew at SS after routing. The tree is freed and the
# case lifted for one repair of the limits, with room for the routes to come.
unset_dont_touch [get_cells scan_enable_*]
unset_dont_touch [get_nets scan_enable_*]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
repair_design -slew_margin 20
read_constraints $::env(FLOW_FUNC_SDC) func
read_constraints $::env(FLOW_SHIFT_SDC) shift
set_mode func
set_dont_touch [get_cells scan_enable_*]
set_dont_touch [get_nets scan_enable_*]
detailed_placement

# clock trees
# One tree a functional clock from its mux, of LVT buffers, estimated on M5, whose resistance is a third
# of the platform's figure for clock wires. The macros' clock pins stay on the nets while the tree is
# built: the builder balances them with the registers, to 18 ps of skew on clk_core at SS, where macros
# taken off and hung on the register tree afterwards came 25 to 45 ps late.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M6
# Gates are not copied, so that each clock mux and gate stays the RTL's one cell. The trunks from the
# north edge to the far corners of the data array are 200 to 250 um long: BUFx16f and BUFx24 drive them
# in fewer, faster stages than BUFx12f alone. With leaves of up to 30 registers within 40 um, clk_core's
# latest sink at SS came at 316 ps at this stage, against 345 ps with BUFx12f and the builder's leaves.
set clock_buffers [lmap size {4 8 12f 16f 24} { format BUFx%s_ASAP7_75t_%s $size $clock_vt }]
run_hook cts
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_$clock_vt -sink_clustering_size 30 \
  -sink_clustering_max_diameter 40 -max_skew 40 -apply_ndr none -no_gate_clones

# Trunks, the clock nets that reach no register or macro pin, route on M5 and M6 at double spacing.
# Wider metal is not kept on these layers, whose cuts would have to widen with it.
create_ndr -name clock_trunk -spacing {M5:M6 *2}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [is_register_master [$master getName]])} {
      set leaf 1
      break
    }
  }
  if {!$leaf && [llength [$net getITerms]] > 1} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks trunk nets on the double-spacing rule"

# The port budgets follow the tree from here on: the constraints are read again, so that each port
# delay counts from the register nearest the mean arrival of its clock.
set ::clock_tree_built 1
read_constraints $::env(FLOW_FUNC_SDC) func
read_constraints $::env(FLOW_SHIFT_SDC) shift
estimate_parasitics -placement
report_clock_trees cts $out/reports/${stage}_trees_before_repair.rpt

# timing repair
# Setup at SS, then hold in both modes at all three corners with a small margin.
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

report_scenes cts $out/reports/$stage
save_stage 4_cts
