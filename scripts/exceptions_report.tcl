set check_key exception_report
source [file join [file dirname [info script]] check_setup.tcl]

foreach name {CHECK_MODE CHECK_SDC CHECK_ENDPOINTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set mode $::env(CHECK_MODE)
set sdc $::env(CHECK_SDC)
if {![file readable $sdc]} {
  give_up "$sdc is missing"
}

# stated endpoints
# Each exception, by mode and by its command as written in the constraints (blanks collapsed), lists
# the endpoints that its comment names, as patterns on the class "kind tree instance/pin". The kind is
# scan, flop, latch, gate, macro or port, and the tree is the functional clock at the clock pin. The
# instance loses its indices and the synthesis suffix, so u_req_fifo.u_wr_count_sync.stage1[3]$_SDFF_PP0_/D
# reads u_req_fifo.u_wr_count_sync.stage1/D, and a port reads "port - name". An exception without an
# entry, or an entry without an exception, is a miss, and so is an edited exception until its entry
# follows.
set reset_inputs {{flop clk_core u_core_reset_sync.stage*/RESETN} {flop clk_host u_host_reset_sync.stage*/RESETN}
  {flop clk_mac u_mac_reset_sync.stage*/RESETN} {flop clk_host u_core_reset_host_sync.stage1/D}
  {flop clk_mac u_core_reset_mac_sync.stage1/D}}
proc crossing {fifo side clock {rows 0}} {
  set far [dict get {wr rd rd wr} $side]
  set patterns [list "scan $clock u_$fifo.u_${side}_count_sync.stage1/D" \
    "scan $clock u_$fifo.u_${side}_state_sync.stage1/D"]
  if {$rows} {
    lappend patterns "scan $clock u_$fifo.${far}_side/D"
  }
  return $patterns
}
proc state {mode command patterns} {
  dict set ::stated $mode:[regsub -all {\s+} [string trim $command] " "] $patterns
}
proc crossing_pair {fifo side clock rows bound} {
  set cells "u_$fifo.${side}_count_gray* u_$fifo.${side}_state*"
  if {$rows} {
    append cells " u_$fifo.side_rows*"
  }
  set patterns [crossing $fifo $side $clock $rows]
  state func "set_max_delay $bound -ignore_clock_latency -from \[get_cells {$cells}\] -to \[get_clocks $clock\]" $patterns
  state func "set_false_path -hold -from \[get_cells {$cells}\] -to \[get_clocks $clock\]" $patterns
}
set stated [dict create]
state func {set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n rst_mac_n}]} $reset_inputs
state func {set_false_path -hold -from [get_ports {rst_core_n rst_host_n rst_mac_n}]} $reset_inputs
state func {set_max_delay 2000 -ignore_clock_latency -from [get_ports {scan_in[*]}]} {{scan * */SI}}
state func {set_false_path -hold -from [get_ports {scan_in[*]}]} {{scan * */SI}}
state func {set_max_delay 1000 -ignore_clock_latency -to [get_pins */SI]} {{scan * */SI}}
state func {set_false_path -hold -to [get_pins */SI]} {{scan * */SI}}
crossing_pair req_fifo wr clk_core 0 1000
crossing_pair req_fifo rd clk_host 0 1000
crossing_pair snp_fifo wr clk_core 0 1000
crossing_pair snp_fifo rd clk_host 0 1000
crossing_pair rsp_fifo wr clk_host 1 1000
crossing_pair rsp_fifo rd clk_core 0 1000
crossing_pair tx_fifo wr clk_mac 1 1111
crossing_pair tx_fifo rd clk_core 0 1111
crossing_pair rx_fifo wr clk_core 1 1111
crossing_pair rx_fifo rd clk_mac 0 1111
state shift {set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n rst_mac_n}]} $reset_inputs
state shift {set_false_path -hold -from [get_ports {rst_core_n rst_host_n rst_mac_n}]} $reset_inputs
state shift {set_max_delay 10000 -ignore_clock_latency -to [get_pins -of_objects $scan_flops -filter "name == D"]} {{scan * */D}}
state shift {set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "name == D"]} {{scan * */D}}
set port_gates {{gate clk_host u_host_port.u_rsp_out_gate.u_cell/ENA} {gate clk_mac u_mac_port.u_tx_out_gate.u_cell/ENA}}
state shift {set_max_delay 5000 -ignore_clock_latency -from [concat $host_inputs $mac_inputs]} [concat {{scan * */D}} $port_gates]
state shift {set_false_path -hold -from [concat $host_inputs $mac_inputs]} [concat {{scan * */D}} $port_gates]
state shift {set_max_delay 5000 -ignore_clock_latency -to [concat $host_outputs $mac_outputs]} {{port - host_*} {port - mac_*}}
state shift {set_false_path -hold -to [concat $host_outputs $mac_outputs]} {{port - host_*} {port - mac_*}}

# parasitics
# The endpoints that an exception covers do not depend on delays, so a layout without extracted
# parasitics is still reported, and says so.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file readable $::env(CHECK_SPEF)]} {
    give_up "$::env(CHECK_SPEF) is missing"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics [file tail $::env(CHECK_SPEF)]
} else {
  set parasitics none
}

# clock trees
# Every register, latch, clock gate and macro gets the functional clock whose port reaches its clock
# pin through buffers, inverters, clock gates and the clock mux. In shift mode scan_clk drives all
# three trees, and the tree still tells the domain.
set tree [dict create]
foreach clock {clk_core clk_host clk_mac} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    give_up "the layout has no port $clock"
  }
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set through [expr {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master] || [string match *_clock_mux.* [$inst getName]]}]
      if {!$through || [string match ICG* $master]} {
        dict set tree [string map {\\ ""} [$inst getName]] $clock
      }
      if {$through} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}

# clock gate enables
# The kit's clock gate gives GCLK an unconditional rising arc and a falling arc under ENA + !ENA*SE.
# Where scan_en holds SE at 1 that condition is constant, and the timer then drops the unconditional
# arc as well, so that no rising edge would reach the registers behind the gates in shift mode. SE is
# therefore cut from scan_en in this session only. Nothing is timed at SE in either mode.
set gates 0
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == SE"] {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    disconnect_pin [get_full_name $net] $pin
    incr gates
  }
}

proc describe {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    regsub {\[\d+\]$} $name "" base
    return [list port - $base]
  }
  set inst [$pin instance]
  set inst_name [get_full_name $inst]
  set cell [get_name [$inst cell]]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {^(DLL|DHL)} $cell]} {
    set kind latch
  } elseif {[regexp {^ICG} $cell]} {
    set kind gate
  } elseif {[regexp {^SDF} $cell]} {
    set kind scan
  } elseif {[regexp {^DFF} $cell]} {
    set kind flop
  } else {
    set kind cell
  }
  set clock [expr {[dict exists $::tree $inst_name] ? [dict get $::tree $inst_name] : "-"}]
  regsub {\$_.*$} $inst_name "" group
  regsub -all {\[\d+\]} $group "" group
  regsub {(_\d+)+$} $group "" group
  list $kind $clock $group/[lindex [split $name /] end]
}

# exceptions as read
# Each exception is kept with its SDC line and its command as written. Delay limits are applied at once,
# because they also time paths that have no clock. False paths, multicycle paths and clock groups are
# held back, so that every path that one of them names can still be found.
set exceptions {}
proc record {command arguments} {
  set site ?
  set text ?
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source"} {
      set site [file tail [dict get $frame file]]:[dict get $frame line]
      set text [regsub -all {\s+} [string trim [dict get $frame cmd]] " "]
      break
    }
  }
  lappend ::exceptions [list $command $site $arguments $text]
  # the timer parses each caller's command text as a list, which {*} would spoil
  if {$command in {set_max_delay set_min_delay}} {
    set call [linsert $arguments 0 ::sta::$command]
    eval $call
  }
}
foreach command {set_false_path set_multicycle_path set_clock_groups set_max_delay set_min_delay} {
  rename ::$command {}
  proc ::$command {args} "record $command \$args"
}
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $sdc]} message]} {
  give_up "reading $sdc: $message"
}
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# endpoints of each exception
# An exception covers an endpoint where a timed path, setup or hold, matches its -from, -through and
# -to. Clock groups cover the paths between each two of their groups.
proc filters {command arguments} {
  set filter {}
  set groups {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend filter $word [lindex $arguments [incr at]]
    } elseif {$word eq "-group"} {
      lappend groups [lindex $arguments [incr at]]
    } elseif {$word in {-comment -name}} {
      incr at
    }
  }
  if {$command ne "set_clock_groups"} {
    return [list $filter]
  }
  set pairs {}
  foreach one $groups {
    foreach other $groups {
      if {$one ne $other} {
        lappend pairs [list -from $one -to $other]
      }
    }
  }
  return $pairs
}

# A short class keeps the instance's top module only, for exceptions with many classes.
proc summary {class} {
  lassign $class kind clock path
  if {$kind eq "port"} {
    return $class
  }
  list $kind $clock [lindex [split $path .] 0]/[lindex [split $path /] end]
}

set out [open $::env(CHECK_ENDPOINTS) w]
set misses 0
set total 0
set distinct [dict create]
set used [dict create]
puts "exception_report: mode $mode, [file tail $sdc] on [file tail $::env(CHECK_DEF)], parasitics $parasitics,\
  $gates clock gate SE pins cut"
foreach exception $exceptions {
  lassign $exception command site arguments text
  set ends [dict create]
  foreach filter [filters $command $arguments] {
    foreach end [find_timing_paths -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1 {*}$filter] {
      set pin [get_property $end endpoint]
      dict set ends [get_full_name $pin] $pin
    }
  }
  incr total [dict size $ends]

  set key $mode:$text
  set allowed {}
  if {![dict exists $stated $key]} {
    puts "exception_report  $site ($command) has no stated endpoints in mode $mode: $text"
    incr misses
  } else {
    set allowed [dict get $stated $key]
    dict set used $key 1
  }

  set classes [dict create]
  set outside [dict create]
  dict for {name pin} $ends {
    dict set distinct $name 1
    set class [describe $pin]
    dict incr classes $class
    set inside 0
    foreach pattern $allowed {
      if {[string match $pattern $class]} {
        set inside 1
        break
      }
    }
    puts $out [join [list $mode $site $command $name {*}$class [expr {$inside ? "stated" : "outside"}]] \t]
    if {!$inside} {
      dict lappend outside $class $name
    }
  }

  puts [format "%-28s %-15s %6d endpoints" $site $command [dict size $ends]]
  set shown [dict create]
  set shown_outside [dict create]
  dict for {class count} $classes {
    set label [expr {[dict size $classes] > 20 ? [summary $class] : $class}]
    dict incr shown $label $count
    if {[dict exists $outside $class]} {
      dict incr shown_outside $label $count
    }
  }
  foreach label [lsort [dict keys $shown]] {
    set note [expr {[dict exists $shown_outside $label] ? "  [dict get $shown_outside $label] outside" : ""}]
    puts [format "    %6d  %s%s" [dict get $shown $label] $label $note]
  }
  if {![dict size $ends]} {
    puts "exception_report  $site ($command) covers no endpoint in mode $mode"
    incr misses
  }
  if {[dict size $outside]} {
    set count 0
    set listed {}
    dict for {class names} $outside {
      incr count [llength $names]
      lappend listed "[lindex $class 2] ([llength $names])"
    }
    puts "exception_report  $site ($command) covers $count endpoints that its comment does not name:\
      [join $listed {, }]"
    incr misses
  }
}
close $out

dict for {key entry} $stated {
  if {[string match $mode:* $key] && ![dict exists $used $key]} {
    puts "exception_report  the stated endpoints of \"[string range $key [string length $mode:] end]\"\
      name no exception of [file tail $sdc]"
    incr misses
  }
}
puts "exception_report: mode $mode, $total endpoints in [llength $exceptions] exceptions ([dict size $distinct] distinct)"
if {$misses} {
  puts "exception_report: FAIL in mode $mode"
  exit 1
}
puts "exception_report: PASS in mode $mode"
