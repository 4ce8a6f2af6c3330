source [file join [file dirname [info script]] setup.tcl]

# Each corner's timing view is written in a session of its own, since with several corners loaded every
# view takes the slow corner's clock-to-output. The constraints are the functional ones without the
# driving cells, which would count the clock port's driver into every arc.
set corner [lindex $corners 0]
set ::clock_tree_built 1
read_constraints $::env(VIEWS_SDC) func
set_propagated_clock [all_clocks]

# Both modes are read whole as well, to measure the clock arrival that the port budgets count from. The
# parasitics are read after every mode, since a scene made later has none.
read_constraints $::env(FLOW_FUNC_SDC) budget_func
read_constraints $::env(FLOW_SHIFT_SDC) budget_shift
read_spef [file rootname $input].spef

set views $::env(VIEWS_OUT)
set library $views/${design}_$corner.lib
write_timing_model -scene func_$corner -library_name ${design}_$corner $library

# The writer's first line names the program and its version. It is dropped, so that a view rebuilt by
# another version still compares equal with the committed one.
set channel [open $library]
set text [read $channel]
close $channel
if {[regexp {^/\*[^\n]*\*/\n} $text banner]} {
  set channel [open $library w]
  puts -nonewline $channel [string range $text [string length $banner] end]
  close $channel
}

# clock arrival at the port registers, in ps: the mean, and the early and the late arrival at the
# register that the budgets count from
set arrival [open [file dirname $::env(VIEWS_SDC)]/arrival_$corner.txt w]
foreach mode {budget_func budget_shift} {
  set_mode $mode
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin [lindex [at_mean_arrival $name] end]
    with_output_to_variable text { report_arrival -scene ${mode}_$corner -digits 6 $pin }
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "views: no rising arrival of $name at [get_full_name $pin]"
    }
    puts $arrival [format "%s %.1f %.1f %.1f" $name [mean_clock_arrival $name ${mode}_$corner] $early $late]
  }
}
close $arrival
puts "views: [file tail $library] and the clock arrival at $corner"
