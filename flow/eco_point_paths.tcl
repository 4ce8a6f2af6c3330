source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] routed.tcl]
set ::clock_tree_built 1
read_constraints $::env(FLOW_FUNC_SDC) func
read_constraints $::env(FLOW_SHIFT_SDC) shift
set block [ord::get_db_block]

# Timing of the start database through every point of an edit list, before the edit goes in: for each
# moved load pin and for each start net that a new cell reads, the worst setup and hold slack of the
# paths through it in each scene, beside the design's own worst paths.
source $::env(ECO_CONES)
read_spef $::env(FLOW_SPEF)

set report [open $::env(FLOW_POINT_REPORT) w]
proc slack_through {pin scene kind} {
  set paths [find_timing_paths -through $pin -scenes $scene -path_delay $kind -group_path_count 1]
  if {![llength $paths]} {
    return "untimed"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}
set points {}
foreach entry $eco_rewired {
  lassign $entry cell pin old new
  lappend points "[string map {\\ {}} $cell]/$pin" "load pin moved from $old to $new"
}
foreach entry $eco_new_cells {
  lassign $entry name master pins peer_list
  foreach {pin net} $pins {
    set dbnet [$block findNet $net]
    if {$dbnet eq "NULL"} continue
    foreach iterm [$dbnet getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" "drives $net, read by new $name/$pin"
      }
    }
  }
}
set scenes [lmap scene [get_scenes {func_* shift_*}] {get_name $scene}]
puts $report "# slack in ps through each point of the edit on the start database; setup and hold per scene"
puts $report "# point | [join [lmap scene $scenes {string cat $scene " setup/hold"}] { | }] | what"
set worst_setup inf
set worst_hold inf
foreach {pin what} [lsort -unique -stride 2 $points] {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  if {![llength $pins]} {
    set pins [get_pins -quiet $pin]
  }
  if {![llength $pins]} {
    puts "Error: no pin $pin in the start database"
    exit 1
  }
  set row {}
  foreach scene $scenes {
    set setup [slack_through $pins $scene max]
    set hold [slack_through $pins $scene min]
    lappend row "$setup/$hold"
    if {$setup ne "untimed" && [string match func_ss* $scene]} {
      set worst_setup [expr {min($worst_setup, $setup)}]
    }
    if {$hold ne "untimed" && [string match func_ff* $scene]} {
      set worst_hold [expr {min($worst_hold, $hold)}]
    }
  }
  puts $report "$pin | [join $row { | }] | $what"
}
puts $report ""
puts $report "# the start database's worst paths, for comparison"
foreach scene $scenes {
  puts $report [format "# %s setup WNS %.1f ps, hold WNS %.1f ps" $scene [worst_slack -max -scene $scene] \
    [worst_slack -min -scene $scene]]
}
close $report
report_checks -path_delay max -scenes func_ss -group_path_count 5 -digits 1 > $::env(FLOW_POINT_REPORT).worst
puts [format "points: %d points timed; worst setup through a point at func SS %.1f ps, worst hold at func FF %.1f ps" \
  [expr {[llength [lsort -unique -stride 2 $points]] / 2}] $worst_setup $worst_hold]
