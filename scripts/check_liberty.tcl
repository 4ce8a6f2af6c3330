set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set design marostica_fmc
set result $::env(CHECK_RESULT)
set tolerance 5.0
proc cannot {text} {
  puts "check_liberty  $::corner: cannot run: $text"
  puts "check_liberty: FAIL at $::corner"
  exit 2
}
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SDC) \
    [expr {$side eq "flat" ? $::env(CHECK_SPEF) : [list $::env(CHECK_MODEL) $result]}]] {
  if {![file exists $file]} { cannot "$file is missing" }
}
foreach library $::env(CHECK_LIBS) { read_liberty $library }

# The model session wraps the timing view in a top of the same ports, declared as in the netlist.
if {$side eq "flat"} {
  read_verilog $::env(CHECK_NETLIST)
  link_design $design
} else {
  read_liberty $::env(CHECK_MODEL)
  set channel [open $::env(CHECK_NETLIST)]
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "$direction $range$name;"
      lappend names $name
    }
    if {[regexp {^\s*(wire|\w+_ASAP7_\w+|endmodule)} $line]} break
  }
  close $channel
  if {![llength $declarations]} { cannot "no ports declared in $::env(CHECK_NETLIST)" }
  set wrapper [file rootname $result].wrapper.v
  set channel [open $wrapper w]
  puts $channel "module view_top ([join $names {, }]);"
  foreach declaration $declarations { puts $channel "  $declaration" }
  puts $channel "  $design block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design view_top
}

# constraints
# Both sessions read the handed-off functional constraints with their derates. The model session keeps
# only the commands on clocks, ports and the whole design, since the cells and pins that the others name
# are inside the view.
set ::corner $corner
set channel [open $::env(CHECK_SDC)]
set text [read $channel]
close $channel
if {$side eq "model"} {
  set kept {}
  set command ""
  foreach line [split $text "\n"] {
    append command $line
    if {[string index $line end] eq "\\"} {
      append command "\n"
      continue
    }
    if {![regexp {get_cells|get_pins|get_lib_cells|set_disable_timing|sta_preset_clear_arcs} $command]} {
      lappend kept $command
    }
    set command ""
  }
  set text [join $kept "\n"]
}
set boundary [file rootname $result].$side.sdc
set channel [open $boundary w]
puts $channel $text
close $channel
if {[catch {read_sdc $boundary} message]} { cannot "the constraints stop: $message" }
set_propagated_clock [all_clocks]
if {$side eq "flat"} {
  read_spef $::env(CHECK_SPEF)
}

# port groups
# Setup and hold slack of every port, in ps, in the groups of the port budgets. An output is judged on the
# paths from its port clock; its worst path from anywhere is kept as well, to show where a bound on the
# reset inputs reaches it.
set groups {
  host_inputs {input host_* clk_host}
  host_outputs {output host_* clk_host}
  mac_inputs {input mac_* clk_mac}
  mac_outputs {output mac_* clk_mac}
}
proc clocked_slack {clock port delay} {
  with_output_to_variable text {report_checks -from [get_clocks $clock] -to $port -path_delay $delay -format end -digits 3}
  if {[regexp {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return none
}
set slacks [dict create]
set anywhere [dict create]
dict for {group rule} $groups {
  lassign $rule direction pattern clock
  set ports [get_ports -filter "direction == $direction" $pattern]
  if {![llength $ports]} { cannot "no ports in $group" }
  foreach port $ports {
    set name [get_full_name $port]
    set worst [list [get_property $port slack_max] [get_property $port slack_min]]
    if {$direction eq "input"} {
      dict set slacks $group $name $worst
    } else {
      dict set slacks $group $name [list [clocked_slack $clock $port max] [clocked_slack $clock $port min]]
      dict set anywhere $name $worst
    }
  }
}
if {$side eq "flat"} {
  set channel [open $result w]
  puts $channel [list $slacks $anywhere]
  close $channel
  puts "check_liberty: flat netlist timed at $corner"
  exit 0
}

# comparison
set channel [open $result]
lassign [read $channel] flat flat_anywhere
close $channel
set faults 0
# inputs that the design leaves unread have no check on either side, and are left out only then
set unread_ports [expr {[info exists ::env(CHECK_UNREAD_PORTS)] ? $::env(CHECK_UNREAD_PORTS) : {}}]
puts [format "%-4s %-12s %5s %9s %9s %8s %9s %9s %8s  %s" corner group ports "setup" "view" "worst" "hold" "view" "worst" "port of the largest difference"]
dict for {group ports} $flat {
  set worst {setup {} hold {}}
  set largest 0.0
  set where ""
  set over 0
  set unknown 0
  set unread 0
  dict for {port values} $ports {
    if {![dict exists $slacks $group $port]} {
      puts "check_liberty  $corner: $port has no pin in the view"
      incr faults
      continue
    }
    foreach check {setup hold} flat_value $values view_value [dict get $slacks $group $port] {
      set flat_timed [expr {[string is double -strict $flat_value] && abs($flat_value) <= 1e20}]
      set view_timed [expr {[string is double -strict $view_value] && abs($view_value) <= 1e20}]
      if {!$flat_timed && !$view_timed && $port in $unread_ports} {
        incr unread
        continue
      }
      if {!$flat_timed || !$view_timed} {
        incr unknown
        continue
      }
      dict lappend worst $check [list $flat_value $view_value]
      set difference [expr {abs($flat_value - $view_value)}]
      if {$difference > $largest} {
        set largest $difference
        set where "$port $check [format %.1f $flat_value] flat, [format %.1f $view_value] view"
      }
      if {$difference > $tolerance} { incr over }
    }
  }
  set line [format "%-4s %-12s %5d" $corner $group [dict size $ports]]
  foreach check {setup hold} {
    set pairs [dict get $worst $check]
    if {![llength $pairs]} {
      append line [format " %9s %9s %8s" - - -]
      continue
    }
    set flat_worst [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
    set view_worst [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 1}]]
    append line [format " %9.1f %9.1f %8.1f" $flat_worst $view_worst [expr {$view_worst - $flat_worst}]]
  }
  puts "$line  $where"
  if {$unread} {
    puts "note: $corner $group: $unread port checks of unread inputs untimed in both, left out"
  }
  if {$unknown} {
    puts "check_liberty  $corner $group: $unknown port checks untimed in the flat netlist or the view"
    incr faults
  }
  if {$over} {
    puts [format "check_liberty  %s %s: %d port checks differ by more than %.0f ps, the largest %.1f ps (%s)" \
      $corner $group $over $tolerance $largest $where]
    incr faults
  }
}
# outputs whose worst path starts elsewhere than at their clock, where the clocked paths agree
set clocked [dict create]
dict for {group ports} $flat {
  dict for {port values} $ports {
    if {[dict exists $slacks $group $port]} {
      dict set clocked $port [list $values [dict get $slacks $group $port]]
    }
  }
}
dict for {port values} $flat_anywhere {
  if {![dict exists $anywhere $port] || ![dict exists $clocked $port]} continue
  lassign [dict get $clocked $port] flat_clocked view_clocked
  foreach check {setup hold} flat_value $values view_value [dict get $anywhere $port] \
      flat_own $flat_clocked view_own $view_clocked {
    if {[string is double -strict $flat_own] && [string is double -strict $view_own] && abs($flat_own - $view_own) > $tolerance} continue
    if {[string is double -strict $flat_value] && [string is double -strict $view_value] \
        && abs($flat_value - $view_value) > $tolerance} {
      puts [format "note: %s %s %s from any start %.1f ps flat, %.1f ps view" $corner $port $check $flat_value $view_value]
    }
  }
}

if {$faults} {
  puts "check_liberty: FAIL at $corner"
  exit 1
}
puts "check_liberty: PASS at $corner"
