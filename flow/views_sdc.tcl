lassign $argv job source target
set arrivals [lrange $argv 3 end]

proc commands {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set commands {}
  set command ""
  foreach line [split $text "\n"] {
    append command $line
    if {[string index $line end] eq "\\"} {
      append command "\n"
      continue
    }
    lappend commands $command
    set command ""
  }
  return $commands
}
proc refuse {text} {
  puts stderr "views_sdc: $text"
  exit 1
}

set kept {}
switch $job {
  timing {
    # The functional constraints without their set_driving_cell commands, for the timing views. A file
    # with none to take out is refused, since the views would then not be what they claim.
    set dropped 0
    foreach command [commands $source] {
      if {[regexp {^\s*set_driving_cell\s} $command]} {
        incr dropped
      } else {
        lappend kept $command
      }
    }
    if {!$dropped} {
      refuse "$source has no set_driving_cell to take out"
    }
    set done "$dropped set_driving_cell commands taken out of $source"
  }
  handoff {
    # The constraints count each port budget from the clock arrival at one register near the mean, which
    # a procedure from outside the project picks in the session, and the timer takes that register's early
    # or late arrival with its derates. The handed-off copy reads no file: it carries both arrivals as
    # numbers at each corner. Inputs add the late one to their latest delay and the early one to their
    # earliest, and outputs take them off the other way round, so that no port is timed more leniently
    # than by the project's own constraints.
    set table {}
    foreach file $arrivals {
      if {![regexp {arrival_(\w+)\.txt$} $file -> corner]} {
        refuse "$file names no corner"
      }
      set channel [open $file]
      set lines [split [string trim [read $channel]] "\n"]
      close $channel
      set row {}
      foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 4 && [string is double -strict [lindex $words 1]]} {
          lassign $words clock mean early late
        } else {
          refuse "$file has the line '$line', not a clock with its mean, early and late arrival"
        }
        if {![string is double -strict $early] || ![string is double -strict $late] || $early > $late} {
          refuse "$file gives $clock no early and late arrival in order"
        }
        lappend row $clock [list $early $late]
      }
      if {![llength $row]} {
        refuse "$file holds no clock arrivals"
      }
      lappend table "  $corner {$row}"
    }
    if {![llength $table]} {
      refuse "no clock arrivals given"
    }

    # outputs whose delays carry an arrival
    set outputs {}
    set all [commands $source]
    foreach command $all {
      if {[regexp {^\s*set_output_delay\s+\{\*\}\$(\w+)\s+-max\s+-?[0-9.]+\s+(.*\S)\s*$} $command -> name ports]} {
        lappend outputs $name $ports
      }
    }

    set clocks {}
    set sourced ""
    foreach command $all {
      if {[regexp {^\s*source\s+(\S+)\s*$} $command -> file]} {
        if {$sourced ne "" && $file ne $sourced} {
          refuse "$source reads $sourced and $file"
        }
        set sourced $file
      } elseif {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> indent name clock]} {
        dict set clocks $name $clock
        lappend kept "${indent}set $name {-clock $clock}" \
          "${indent}lassign \[dict get \$port_arrival $clock\] ${name}_early ${name}_late"
      } elseif {[regexp {^(\s*set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+)(-?[0-9.]+)(\s.*)$} $command -> head kind name side value tail]} {
        if {![dict exists $clocks $name]} {
          refuse "no clock arrival for \$$name in: $command"
        }
        set sign [expr {$kind eq "input" ? "+" : "-"}]
        set arrival [expr {($kind eq "input") == ($side eq "max") ? "late" : "early"}]
        lappend kept "$head\[expr {$value $sign \$${name}_$arrival}\]$tail"
      } elseif {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$(\w+)} $command -> name] && ($name eq "" || [dict exists $clocks $name])} {
        refuse "cannot write as a number: $command"
      } elseif {[regexp {^(\s*)set_max_delay\s+(-?[0-9.]+)\s+(.*\S)\s*$} $command -> indent value arguments]
          && [regexp {(^|\s)-ignore_clock_latency(\s|$)} $arguments] && ![regexp {(^|\s)-(rise_|fall_)?to\s} $arguments]} {
        # A bound that ignores clock latency would count the arrival in an output's delay as data. It is
        # given again for each such output group, less that group's early arrival, so that the output is
        # held to the bound of the project's own constraints. The copies name the outputs, so they take
        # priority over the bound itself and keep the order among bounds.
        lappend kept $command "${indent}# the same bound at the outputs, less the early arrival that their delays carry"
        foreach {name ports} $outputs {
          if {![dict exists $clocks $name]} {
            refuse "no clock arrival for \$$name in the outputs $ports"
          }
          lappend kept "${indent}set_max_delay \[expr {$value - \$${name}_early}\] $arguments -to $ports"
        }
      } else {
        lappend kept $command
      }
    }
    if {$sourced eq "" || ![dict size $clocks]} {
      refuse "$source measures no clock arrival"
    }
    set corners [lmap row $table {lindex $row 0}]
    set named "[join [lrange $corners 0 end-1] {, }] or [lindex $corners end]"
    set basis [list \
      "# The budgets count from the early and the late clock arrival, in ps at each corner of the layout, at" \
      "# the register whose arrival the project's own constraints take. Set corner to $named before these" \
      "# constraints are read."]
    set header [list \
      "" \
      "# written by flow/views_sdc.tcl from [file tail $source], for reading without the project" \
      "" \
      "# port budgets" \
      {*}$basis \
      "if {!\[info exists ::corner\] || \$::corner ni {$corners}} {" \
      "  error \"set corner to $named before reading these constraints\"" \
      "}" \
      "set port_arrival \[dict get {" {*}$table "} \$::corner\]"]
    set first [lsearch -exact $kept ""]
    set kept [linsert $kept [expr {$first < 0 ? 0 : $first}] {*}$header]
    set done "[dict size $clocks] port clocks of $source as numbers at [llength $table] corners"
  }
  default {
    refuse "the job is timing (SOURCE TARGET) or handoff (SOURCE TARGET ARRIVAL_FILES), not '$job'"
  }
}

set channel [open $target w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "views_sdc: $done"
