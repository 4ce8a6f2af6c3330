set check_key hold_report
source [file join [file dirname [info script]] check_setup.tcl]
set corner $::env(CHECK_CORNER)
set misses 0
read_modes {func shift}
incr misses $parasitic_misses

# hold cells
# Hold repair names every cell that it adds hold<N>, and later repairs keep the name when they resize
# one. The buffers that are new since the placed netlist, other than those of the trees, the scan
# enable and setup repair, bound the count from above and must include every hold cell.
if {$::env(CHECK_HOLD_CELLS)} {
  set placed {}
  if {[info exists ::env(CHECK_PLACED_DEF)] && [file readable $::env(CHECK_PLACED_DEF)]} {
    set channel [open $::env(CHECK_PLACED_DEF)]
    set text [read $channel]
    close $channel
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < 0} {
      give_up "$::env(CHECK_PLACED_DEF) has no COMPONENTS section"
    }
    foreach {line name} [regexp -all -inline -line {^\s*-\s+(\S+)\s} [string range $text $start $end]] {
      dict set placed $name 1
    }
  }
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set new_area 0.0
  set new_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    set area [area_um2 $master]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[regexp {^hold\d+$} $name]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
    if {[dict size $placed] && ![dict exists $placed $name] && [regexp {^(BUF|HB)} [$master getName]]
        && ![regexp {^(clkbuf|clock_|rebuffer|scan_)} $name]} {
      set new_area [expr {$new_area + $area}]
      incr new_count
    }
  }
  set share [expr {100 * $hold_area / $cell_area}]
  puts [format "hold cells: %d named hold<N>, %.1f um2 of %.1f um2 of standard cells (%.2f%%, limit under 10%%)" \
    $hold_count $hold_area $cell_area $share]
  if {[dict size $placed]} {
    puts [format "hold cells: at most %d, the buffers new since %s outside the trees and setup repair, %.1f um2 (%.2f%%)" \
      $new_count [file tail $::env(CHECK_PLACED_DEF)] $new_area [expr {100 * $new_area / $cell_area}]]
    if {$new_count < $hold_count} {
      give_up "fewer new buffers ($new_count) than hold cells ($hold_count): the placed netlist does not match"
    }
  } else {
    puts "hold cells: no placed netlist to compare with"
  }
  if {$share >= 10.0} {
    puts [format "hold_report  hold cells are %.1f%% of the standard-cell area (%d cells, %.0f um2), limit under 10%%" \
      $share $hold_count $hold_area]
    incr misses
  }
}

# chain crossings
# A scan input whose chain comes from a flop of another functional clock crosses between trees: the
# input of the lockup latch and the scan input that the latch feeds both count, and so does a scan
# input reached from another tree without a latch, which the chains must not have.
set_mode func
proc domain {inst_name} {
  set clocks [get_property [get_pins [list $inst_name/CLK]] clocks]
  if {[llength $clocks] != 1} {
    give_up "$inst_name is clocked by '[lmap clock $clocks {get_name $clock}]' in mode func"
  }
  get_name [lindex $clocks 0]
}
# the database escapes brackets in names, the timer does not
proc timing_name {name} {
  string map {\\ ""} $name
}
set crossing [dict create]
set unlatched 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [trace_back [[$inst findITerm SI] getNet] "[$inst getName]/SI"] kind name
  if {$kind eq "port"} continue
  set here [domain [$inst getName]]
  if {$kind eq "latch"} {
    lassign [trace_back [[[$block findInst $name] findITerm D] getNet] $name/D] kind from
    if {$kind ne "flop"} {
      give_up "lockup latch $name is fed by $kind $from"
    }
    if {[domain $from] ne $here} {
      dict set crossing [timing_name $name/D] 1
      dict set crossing [timing_name [$inst getName]/SI] 1
    }
  } elseif {[domain $name] ne $here} {
    dict set crossing [timing_name [$inst getName]/SI] 1
    incr unlatched
  }
}
puts "chain crossings: [dict size $crossing] scan inputs, $unlatched of them without a lockup latch"
if {$unlatched} {
  puts "hold_report  $unlatched chain crossings between clock trees have no lockup latch"
  incr misses
}

# worst hold slack by mode and endpoint class
puts "parasitics: $parasitics"
puts [format "%-6s %-6s %-9s %10s %9s  %s" corner mode class "slack ps" endpoints "worst endpoint (startpoint)"]
foreach mode {func shift} {
  set worst [dict create]
  set count [dict create flop 0 macro 0 crossing 0 port 0 gate 0]
  set failing 0
  foreach end [find_timing_paths -path_delay min -scenes $mode -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set pin [get_property $end endpoint]
    set pin_name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      set class port
    } else {
      set inst [get_property $pin instance]
      if {[[[$block findInst [get_full_name $inst]] getMaster] isBlock]} {
        set class macro
      } elseif {[dict exists $crossing $pin_name]} {
        set class crossing
      } elseif {[get_property $inst is_clock_gate]} {
        set class gate
      } else {
        set class flop
      }
    }
    dict incr count $class
    if {$slack < 0} {
      incr failing
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $pin_name [get_full_name [get_property $end startpoint]]]
    }
  }
  set mode_worst ""
  foreach class {flop macro crossing port gate} {
    if {![dict exists $worst $class]} {
      if {$class in {flop macro} || ($class eq "crossing" && $mode eq "shift" && [dict size $crossing])} {
        give_up "mode $mode has no $class endpoint with a hold check at $corner"
      }
      if {$class eq "crossing"} {
        puts [format "%-6s %-6s %-9s %10s %9d  none timed in this mode" $corner $mode $class - 0]
      }
      continue
    }
    lassign [dict get $worst $class] slack pin_name start
    puts [format "%-6s %-6s %-9s %10.1f %9d  %s (%s)" $corner $mode $class $slack [dict get $count $class] $pin_name $start]
    if {$mode_worst eq "" || $slack < [lindex $mode_worst 0]} {
      set mode_worst [list $slack $class $pin_name]
    }
  }
  lassign $mode_worst slack class pin_name
  if {$slack < 0} {
    puts [format "hold_report  worst %s %s hold %.1f ps at %s %s, %d endpoints below 0" \
      [string toupper $corner] $mode $slack $class $pin_name $failing]
    incr misses
  }
}
if {$misses} {
  puts "hold_report: FAIL at $corner"
  exit 1
}
puts "hold_report: PASS at $corner"
