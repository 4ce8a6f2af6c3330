set check_key hold_report
source [file join [file dirname [info script]] check_setup.tcl]
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
if {$mode ni {func shift}} {
  give_up "CHECK_MODE is func or shift, not '$mode'"
}

# sign-off counts
# The sign-off times every register behind a clock gate with its own model of the gate, so its count of
# endpoints with a hold check in each mode and corner is the least that this session may find. The count
# is read from the timing tables of its slack check on the same layout (a row "slack min" for each
# endpoint), which CHECK_SIGNOFF_TIMING names.
set table [file join $::env(CHECK_SIGNOFF_TIMING) $mode [string toupper $corner] sta.tsv]
if {![file readable $table]} {
  give_up "no sign-off timing table $table"
}
set channel [open $table]
set signoff_count 0
while {[gets $channel line] >= 0} {
  if {[string match "slack\tmin\t*" $line]} {
    incr signoff_count
  }
}
close $channel
if {!$signoff_count} {
  give_up "the sign-off timing table $table has no hold endpoint"
}

# clock gate enables
# With SE held at 1 the gate's falling arc has a constant condition, and OpenSTA then drops the
# unconditional rising arc as well, so that no rising edge reaches the registers behind the gate. SE is
# therefore cut from scan_en in the shift session before any constraint is read, since a cut made once
# the arcs are timed restores nothing. The nets that lose SE must then be held at 1 in mode shift, so
# that no check at SE is lost. The parasitics still name the SE pins, and the timer warns of each.
set cut_nets {}
if {$mode eq "shift"} {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == SE"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      disconnect_pin [get_full_name $net] $pin
      lappend cut_nets [get_full_name $net]
    }
  }
}
set gates [llength $cut_nets]

# The shift session reads the functional constraints as well, for the tree that clocks each register.
# Its own mode is read first, because the port budgets of a mode read later find no clock arrival to
# count from and would start at the clock edge.
set misses 0
read_modes [expr {$mode eq "shift" ? {shift func} : {func}}]
incr misses $parasitic_misses
set_mode $mode
foreach net [lsort -unique $cut_nets] {
  set drivers [get_pins -quiet -of_objects [get_nets [list $net]] -filter "direction == output"]
  if {[llength $drivers] != 1 || [sta::pin_sim_logic_value $drivers] ne "1"} {
    give_up "net $net, cut from clock gate SE pins, is not held at 1 in mode shift"
  }
}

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

# scan inputs behind clock gates, traced back from the clock pin through the tree's buffers
proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set gated_inputs {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [behind_gate [$inst findITerm CLK]]} {
    lappend gated_inputs [timing_name [$inst getName]/SI]
  }
}

# worst hold slack by endpoint class
puts "parasitics: $parasitics"
set_mode $mode
set worst [dict create]
set count [dict create flop 0 macro 0 crossing 0 port 0 gate 0]
set checked [dict create]
set failing 0
foreach end [find_timing_paths -path_delay min -scenes $mode -group_path_count 1000000 -endpoint_path_count 1] {
  set slack [get_property $end slack]
  set pin [get_property $end endpoint]
  set pin_name [get_full_name $pin]
  if {[dict exists $checked $pin_name]} continue
  dict set checked $pin_name 1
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
puts [format "%-6s %-6s %-9s %10s %9s  %s" corner mode class "slack ps" endpoints "worst endpoint (startpoint)"]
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
puts [format "%-6s %-6s %-9s %10.1f %9d  %d in the sign-off" $corner $mode all $slack [dict size $checked] $signoff_count]
if {$slack < 0} {
  puts [format "hold_report  worst %s %s hold %.1f ps at %s %s, %d endpoints below 0" \
    [string toupper $corner] $mode $slack $class $pin_name $failing]
  incr misses
}
if {[dict size $checked] < $signoff_count} {
  puts [format "hold_report  %s %s: %d endpoints with a hold check, fewer than the %d of the sign-off" \
    [string toupper $corner] $mode [dict size $checked] $signoff_count]
  incr misses
}

# In mode func the scan inputs have no hold check by design.
if {$mode eq "shift"} {
  set unchecked {}
  foreach name $gated_inputs {
    if {![dict exists $checked $name]} {
      lappend unchecked $name
    }
  }
  puts "clock gates: $gates SE pins cut from scan_en, [llength $gated_inputs] scan inputs behind the gates,\
    [expr {[llength $gated_inputs] - [llength $unchecked]}] of them with a hold check"
  if {[llength $unchecked]} {
    puts "hold_report  [string toupper $corner] shift: [llength $unchecked] scan inputs behind clock gates\
      have no hold check (first [lindex $unchecked 0])"
    incr misses
  }
}
if {$misses} {
  puts "hold_report: FAIL at $corner $mode"
  exit 1
}
puts "hold_report: PASS at $corner $mode"
