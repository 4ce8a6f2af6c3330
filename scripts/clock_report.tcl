set check_key clock_report
source [file join [file dirname [info script]] check_setup.tcl]
set corner $::env(CHECK_CORNER)
set misses 0
read_modes func
incr misses $parasitic_misses
set_mode func

# sinks of each functional tree
# Every flop and latch clock pin and every macro clock pin counts; clock gates and the clock muxes are
# part of the tree, not sinks.
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}
set clocks {clk_core clk_host clk_mac}
set sinks [dict create]
foreach clock $clocks {
  set found [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [get_property $pin instance] is_clock_gate]} {
      dict set found [get_full_name $pin] $pin
    }
  }
  foreach inst $macro_insts {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {![regexp {^[rw]?clk$} [$mterm getName]]} continue
      set pin [get_pins [list [$inst getName]/[$mterm getName]]]
      set pin_clocks [lmap item [get_property $pin clocks] {get_name $item}]
      if {[llength $pin_clocks] != 1} {
        give_up "macro clock pin [get_full_name $pin] has the clocks '$pin_clocks' in mode func"
      }
      if {$pin_clocks eq $clock} {
        dict set found [get_full_name $pin] $pin
      }
    }
  }
  dict set sinks $clock $found
}

# latency of a sink
# The latency is the late arrival of the rising edge at the session's corner, read once with the
# constraints' derates (5% late on cells and wires, as setup sees the tree) and once with every derate
# taken off. The early arrival is no measure of the tree, because it also takes the lower end of each
# pin's capacitance range.
proc late_arrivals {clock sinks} {
  set arrivals [dict create]
  dict for {name pin} $sinks {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || $late > 1e6 || $late < -1e6} {
      give_up "$name has no arrival of $clock"
    }
    dict set arrivals $name $late
  }
  return $arrivals
}
set derated [dict create]
foreach clock $clocks {
  dict set derated $clock [late_arrivals $clock [dict get $sinks $clock]]
}
unset_timing_derate
set underated [dict create]
foreach clock $clocks {
  dict set underated $clock [late_arrivals $clock [dict get $sinks $clock]]
}

# Skew and latencies are given without derate. The 350 ps insertion limit binds the latest sink at SS
# with the late derate, which is the figure that setup sees.
proc latest {arrivals} {
  set most ""
  dict for {name arrival} $arrivals {
    if {$most eq "" || $arrival > [lindex $most 0]} {
      set most [list $arrival $name]
    }
  }
  return $most
}
set counted 0
puts "parasitics: $parasitics"
puts [format "%-6s %-9s %6s %6s %9s %9s %9s %8s %10s  %s" corner clock flops macros "least ps" "mean ps" \
  "latest ps" "skew ps" "derated ps" "latest sink (derated)"]
foreach clock $clocks {
  set flops 0
  set macros 0
  dict for {name pin} [dict get $sinks $clock] {
    if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
      incr macros
    } else {
      incr flops
    }
  }
  incr counted $flops
  if {!$flops || !$macros} {
    give_up "$clock reaches $flops flops and $macros macro pins"
  }
  set latencies [dict values [dict get $underated $clock]]
  set least [tcl::mathfunc::min {*}$latencies]
  set most [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set skew [expr {$most - $least}]
  lassign [latest [dict get $derated $clock]] insertion sink
  puts [format "%-6s %-9s %6d %6d %9.1f %9.1f %9.1f %8.1f %10.1f  %s" $corner $clock $flops $macros $least $mean \
    $most $skew $insertion $sink]

  # the specification's limits, at SS
  if {$corner ne "ss"} continue
  if {$skew > 80.0} {
    puts [format "clock_report  %s skew %.1f ps at SS in mode func, limit 80 ps" $clock $skew]
    incr misses
  }
  if {$insertion > 350.0} {
    puts [format "clock_report  %s insertion delay %.1f ps at SS in mode func with the 5%% late derate (%s),\
      limit 350 ps" $clock $insertion $sink]
    incr misses
  }
}

# Every register must be on one of the three trees, or the figures leave it out.
set registers 0
foreach pin [all_registers -clock_pins] {
  set inst [get_property $pin instance]
  if {![get_property $inst is_clock_gate] && ![[[$block findInst [get_full_name $inst]] getMaster] isBlock]} {
    incr registers
  }
}
if {$registers != $counted} {
  give_up "[expr {$registers - $counted}] of $registers registers are on none of the functional trees"
}
if {$misses} {
  puts "clock_report: FAIL at $corner"
  exit 1
}
# arrivals at the sinks that CHECK_CLOCK_SINKS names, such as registers that an ECO added to a leaf
if {[info exists ::env(CHECK_CLOCK_SINKS)] && $::env(CHECK_CLOCK_SINKS) ne ""} {
  foreach clock $clocks {
    set latencies [dict values [dict get $underated $clock]]
    set least [tcl::mathfunc::min {*}$latencies]
    set most [tcl::mathfunc::max {*}$latencies]
    dict for {name arrival} [dict get $underated $clock] {
      foreach pattern $::env(CHECK_CLOCK_SINKS) {
        if {[string match $pattern $name]} {
          puts [format "sink: %s %s %s %.1f ps, %.1f ps after the clock's earliest sink and %.1f ps before its latest" \
            $corner $clock $name $arrival [expr {$arrival - $least}] [expr {$most - $arrival}]]
        }
      }
    }
  }
}
puts "clock_report: PASS at $corner"
