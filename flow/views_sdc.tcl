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
    # The constraints count each port budget from the mean clock arrival at the registers, which a
    # procedure from outside the project measures in the session. The handed-off copy reads no file: it
    # carries that arrival as a number at each corner, added to input delays and taken from output delays.
    set table {}
    foreach file $arrivals {
      if {![regexp {arrival_(\w+)\.txt$} $file -> corner]} {
        refuse "$file names no corner"
      }
      set channel [open $file]
      set values [string trim [read $channel]]
      close $channel
      if {![llength $values] || [llength $values] % 2} {
        refuse "$file holds no clock arrivals"
      }
      lappend table "  $corner {[join $values { }]}"
    }
    if {![llength $table]} {
      refuse "no clock arrivals given"
    }
    set clocks {}
    set sourced ""
    foreach command [commands $source] {
      if {[regexp {^\s*source\s+(\S+)\s*$} $command -> file]} {
        if {$sourced ne "" && $file ne $sourced} {
          refuse "$source reads $sourced and $file"
        }
        set sourced $file
      } elseif {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> indent name clock]} {
        dict set clocks $name $clock
        lappend kept "${indent}set $name {-clock $clock}" "${indent}set ${name}_arrival \[dict get \$mean_arrival $clock\]"
      } elseif {[regexp {^(\s*set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(?:max|min)\s+)(-?[0-9.]+)(\s.*)$} $command -> head kind name value tail]} {
        if {![dict exists $clocks $name]} {
          refuse "no clock arrival for \$$name in: $command"
        }
        set sign [expr {$kind eq "input" ? "+" : "-"}]
        lappend kept "$head\[expr {$value $sign \$${name}_arrival}\]$tail"
      } elseif {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$(\w+)} $command -> name] && ($name eq "" || [dict exists $clocks $name])} {
        refuse "cannot write as a number: $command"
      } else {
        lappend kept $command
      }
    }
    if {$sourced eq "" || ![dict size $clocks]} {
      refuse "$source measures no clock arrival"
    }
    set header [list \
      "" \
      "# port budgets" \
      "# The budgets count from the mean clock arrival at the port registers, given here in ps at each corner" \
      "# of the layout. Set corner to [join [lrange [lmap row $table {lindex $row 0}] 0 end-1] {, }] or [lindex $table end 0] before these constraints are read." \
      "if {!\[info exists ::corner\] || \$::corner ni {[join [lmap row $table {lindex $row 0}] { }]}} {" \
      "  error \"set corner to [join [lrange [lmap row $table {lindex $row 0}] 0 end-1] {, }] or [lindex $table end 0] before reading these constraints\"" \
      "}" \
      "set mean_arrival \[dict get {" {*}$table "} \$::corner\]"]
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
