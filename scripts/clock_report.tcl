set check_key clock_report
source [file join [file dirname [info script]] check_setup.tcl]
read_modes func
set_mode func

# sinks of each functional tree
# Every flop and latch clock pin and every macro clock pin counts; clock gates and the clock muxes are
# part of the tree, not sinks. The latency of a sink is the arrival of the rising edge at the session's
# corner midway between its early and late figure, which takes the constraints' derates back out.
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}
set misses 0
set counted 0
puts "parasitics: $parasitics"
puts [format "%-9s %6s %6s %9s %9s %9s %8s  %s" clock flops macros "least ps" "mean ps" "most ps" "skew ps" "latest sink"]
foreach clock {clk_core clk_host clk_mac} {
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach inst $macro_insts {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {![regexp {^[rw]?clk$} [$mterm getName]]} continue
      set pin [get_pins [list [$inst getName]/[$mterm getName]]]
      set clocks [lmap found [get_property $pin clocks] {get_name $found}]
      if {[llength $clocks] != 1} {
        give_up "macro clock pin [get_full_name $pin] has the clocks '$clocks' in mode func"
      }
      if {$clocks eq $clock} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  set flops 0
  set macros 0
  set latencies {}
  set latest ""
  dict for {name pin} $sinks {
    set inst [get_property $pin instance]
    if {[get_property $inst is_clock_gate]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6 || $early < -1e6} {
      give_up "$name has no arrival of $clock"
    }
    set arrival [expr {($early + $late) / 2}]
    if {[[[$block findInst [get_full_name $inst]] getMaster] isBlock]} {
      incr macros
    } else {
      incr flops
    }
    lappend latencies $arrival
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
  }
  incr counted $flops
  if {!$flops || !$macros} {
    give_up "$clock reaches $flops flops and $macros macro pins"
  }
  set least [tcl::mathfunc::min {*}$latencies]
  set most [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set skew [expr {$most - $least}]
  puts [format "%-9s %6d %6d %9.1f %9.1f %9.1f %8.1f  %s" $clock $flops $macros $least $mean $most $skew [lindex $latest 1]]

  # the specification's limits
  if {$skew > 80.0} {
    puts [format "clock_report  %s skew %.1f ps at SS in mode func, limit 80 ps" $clock $skew]
    incr misses
  }
  if {$most > 350.0} {
    puts [format "clock_report  %s insertion delay %.1f ps at SS in mode func (%s), limit 350 ps" $clock $most [lindex $latest 1]]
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
  puts "clock_report: FAIL"
  exit 1
}
puts "clock_report: PASS"
