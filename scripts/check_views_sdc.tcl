set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set side $::env(CHECK_SIDE)
set sdc $::env(CHECK_SDC)
set result $::env(CHECK_RESULT)
set lenience_limit 1.0
proc cannot {text} {
  puts "check_views_sdc  $::mode $::corner: cannot run: $text"
  puts "check_views_sdc: FAIL at $::mode $::corner"
  exit 2
}
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $sdc] {
  if {![file exists $file]} { cannot "$file is missing" }
}
if {$side eq "project" && ![file exists $result]} { cannot "$result is missing" }
foreach library $::env(CHECK_LIBS) { read_liberty $library }
read_verilog $::env(CHECK_NETLIST)
link_design marostica_fmc
read_spef $::env(CHECK_SPEF)

# handed-off constraints
# Every query must find something, and the file may read no other file nor run a program.
set faults 0
if {$side eq "handoff"} {
  set ::corner $corner
  set ::unmatched {}
  set ::reads {}
  set own [file normalize $sdc]
  foreach query {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename $query ::counted_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [::counted_QUERY {*}$args]
      if {![llength $found]} { lappend ::unmatched "QUERY $args" }
      return $found
    }]
  }
  foreach command {source open exec} {
    rename $command ::allowed_$command
    proc $command {args} [string map [list COMMAND $command] {
      set target [lindex $args end]
      if {"COMMAND" eq "open"} { set target [lindex $args 0] }
      if {"COMMAND" in {source open} && [file normalize $target] eq $::own} {
        return [::allowed_COMMAND {*}$args]
      }
      lappend ::reads "COMMAND $args"
      error "COMMAND is refused while the handed-off constraints are read"
    }]
  }
  set status [catch {read_sdc $sdc} message]
  foreach command {source open exec} {
    rename $command {}
    rename ::allowed_$command $command
  }
  foreach query {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::counted_$query $query
  }
  foreach read $::reads {
    puts "check_views_sdc  $mode $corner: [file tail $sdc] reaches outside itself: $read"
    incr faults
  }
  if {$status && ![llength $::reads]} {
    puts "check_views_sdc  $mode $corner: [file tail $sdc] stops: $message"
    incr faults
  }
  foreach query $::unmatched {
    puts "check_views_sdc  $mode $corner: [file tail $sdc] matches nothing with: $query"
    incr faults
  }
  puts [format "%-5s %-4s %s read in a fresh session, %d queries unmatched, %d reads of other files" $mode $corner \
    [file tail $sdc] [llength $::unmatched] [llength $::reads]]
} else {
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} { cannot "[file tail $sdc] stops: $message" }
}
set_propagated_clock [all_clocks]

# port slacks
# Every port timed under the project's constraints must be timed under the handed-off ones, and the
# other way round. The project's constraints count from one register's clock pin, early or late with its
# derate and with the common clock path credited, the handed-off ones from a number. A port whose slack is
# larger under the handed-off constraints is timed more leniently there, and no port may be so by more
# than the limit.
set slacks [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {VDD VSS}} continue
  dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
}
if {$side eq "handoff"} {
  set channel [open $result w]
  puts $channel $slacks
  close $channel
  if {$faults} {
    puts "check_views_sdc: FAIL at $mode $corner"
    exit 1
  }
  exit 0
}

set channel [open $result]
set handoff [read $channel]
close $channel
set groups {host_* host mac_* mac scan_* scan clk_* clock rst_* reset}
set summary [dict create]
set names {}
dict for {port values} $handoff {
  set group other
  foreach {pattern name} $groups {
    if {[string match $pattern $port]} { set group $name; break }
  }
  append group " " [expr {[get_property [get_ports [list $port]] direction] eq "input" ? "inputs" : "outputs"}]
  if {$group ni $names} { lappend names $group }
  foreach check {setup hold} handed $values measured [dict get $slacks $port] {
    set timed [expr {[string is double -strict $handed] && abs($handed) < 1e20}]
    set reference [expr {[string is double -strict $measured] && abs($measured) < 1e20}]
    dict incr summary $group,$check,ports
    if {$timed != $reference} {
      puts "check_views_sdc  $mode $corner: $port $check is timed under one of the two constraints only ($handed, $measured)"
      incr faults
      continue
    }
    if {!$timed} continue
    dict incr summary $group,$check,timed
    set difference [expr {$handed - $measured}]
    if {![dict exists $summary $group,$check,most] || $difference > [dict get $summary $group,$check,most]} {
      dict set summary $group,$check,most $difference
      dict set summary $group,$check,port $port
    }
    if {![dict exists $summary $group,$check,least] || $difference < [dict get $summary $group,$check,least]} {
      dict set summary $group,$check,least $difference
    }
    if {$difference > $lenience_limit} {
      dict incr summary $group,$check,over
    }
  }
}
foreach group [lsort $names] {
  foreach check {setup hold} {
    if {![dict exists $summary $group,$check,most]} {
      puts [format "%-5s %-4s %-14s %-5s %4d ports, none timed" $mode $corner $group $check \
        [dict get $summary $group,$check,ports]]
      continue
    }
    set over [expr {[dict exists $summary $group,$check,over] ? [dict get $summary $group,$check,over] : 0}]
    puts [format "%-5s %-4s %-14s %-5s %4d ports, handed-off slack minus own %+.1f to %+.1f ps (%s), %d over %+.1f ps" \
      $mode $corner $group $check [dict get $summary $group,$check,timed] [dict get $summary $group,$check,least] \
      [dict get $summary $group,$check,most] [dict get $summary $group,$check,port] $over $lenience_limit]
    if {$over} {
      puts [format "check_views_sdc  %s %s: %s %s are timed up to %.1f ps more leniently by the handed-off constraints (%d ports, the most at %s)" \
        $mode $corner $group $check [dict get $summary $group,$check,most] $over [dict get $summary $group,$check,port]]
      incr faults
    }
  }
}
if {$faults} {
  puts "check_views_sdc: FAIL at $mode $corner"
  exit 1
}
puts "check_views_sdc: PASS at $mode $corner"
