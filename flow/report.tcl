source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] routed.tcl]

# Final timing, one corner a session as sign-off times it. With all three corners in one session, hold
# at FF read up to 7 ps better.
set ::clock_tree_built 1
read_constraints $::env(FLOW_FUNC_SDC) func
read_constraints $::env(FLOW_SHIFT_SDC) shift
read_spef $out/final.spef
report_scenes final $out/reports/final_[lindex $corners 0]

# limits of slew, capacitance and fanout, as sign-off reads them
# The timer gives nets held by case analysis no slew, so the case on the test controls is lifted first;
# sign-off judges their buffer trees too.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
set limits $out/reports/final_[lindex $corners 0].limits.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
set channel [open $limits]
puts "final: [regexp -all {VIOLATED} [read $channel]] pins over a limit of slew, capacitance or fanout"
close $channel
