source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] routed.tcl]

# the five worst endpoints of each mode at this corner, setup and hold, on the final parasitics
set ::clock_tree_built 1
read_constraints $::env(FLOW_FUNC_SDC) func
read_constraints $::env(FLOW_SHIFT_SDC) shift
read_spef $out/final.spef
set corner [lindex $corners 0]
set file $out/reports/final_${corner}.worst.rpt
file delete $file
foreach mode {func shift} {
  foreach side {max min} {
    set channel [open $file a]
    puts $channel "$mode $corner [expr {$side eq "max" ? "setup" : "hold"}]"
    close $channel
    report_checks -scenes ${mode}_$corner -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -format end -digits 1 >> $file
  }
}
puts "paths: five worst endpoints a mode in $file"
