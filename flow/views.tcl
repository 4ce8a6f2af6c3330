source [file join [file dirname [info script]] setup.tcl]

# Each corner's timing view is written in a session of its own, since with several corners loaded every
# view takes the slow corner's clock-to-output. The constraints are the functional ones without the
# driving cells, which would count the clock port's driver into every arc.
set corner [lindex $corners 0]
set ::clock_tree_built 1
read_constraints $::env(VIEWS_SDC) func
read_spef $out/final.spef
set views $::env(VIEWS_OUT)
write_timing_model -scene func_$corner -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
