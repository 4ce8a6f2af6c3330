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
# Each exception, by mode and line, lists the endpoints that its comment names, as patterns on the
# class "kind tree instance/pin". The kind is scan, flop, latch, gate, macro or port, and the tree is
# the functional clock at the clock pin. The instance loses its indices and the synthesis suffix, so
# u_req_fifo.u_wr_count_sync.stage1[3]$_SDFF_PP0_/D reads u_req_fifo.u_wr_count_sync.stage1/D, and a
# port reads "port - name". An exception without an entry, or an entry without an exception, is a miss.
set reset_synchronizers {{flop * u_*reset*_sync.stage*/*}}
set host_ready {{port - host_req_ready} {port - host_snp_ready} {scan clk_host u_host_port.req_ready/D}
  {scan clk_host u_host_port.snp_ready/D}}
set mac_ready {{port - mac_rx_tready} {scan clk_mac u_mac_port.rx_ready/D}}
proc crossing {fifo side clock {rows 0}} {
  set far [dict get {wr rd rd wr} $side]
  set patterns [list "scan $clock u_$fifo.u_${side}_count_sync.stage1/D" \
    "scan $clock u_$fifo.u_${side}_state_sync.stage1/D"]
  if {$rows} {
    lappend patterns "scan $clock u_$fifo.${far}_side/D"
  }
  return $patterns
}
set stated [dict create \
  func:57 [list set_max_delay [concat $reset_synchronizers $host_ready $mac_ready]] \
  func:58 [list set_false_path [concat $reset_synchronizers $host_ready $mac_ready]] \
  func:67 [list set_max_delay $host_ready] \
  func:68 [list set_max_delay $mac_ready] \
  func:76 {set_max_delay {{scan * */SI}}} \
  func:77 {set_false_path {{scan * */SI}}} \
  func:78 {set_max_delay {{scan * */SI}}} \
  func:79 {set_false_path {{scan * */SI}}} \
  func:88 [list set_max_delay [crossing req_fifo wr clk_core]] \
  func:89 [list set_false_path [crossing req_fifo wr clk_core]] \
  func:90 [list set_max_delay [crossing req_fifo rd clk_host]] \
  func:91 [list set_false_path [crossing req_fifo rd clk_host]] \
  func:92 [list set_max_delay [crossing snp_fifo wr clk_core]] \
  func:93 [list set_false_path [crossing snp_fifo wr clk_core]] \
  func:94 [list set_max_delay [crossing snp_fifo rd clk_host]] \
  func:95 [list set_false_path [crossing snp_fifo rd clk_host]] \
  func:98 [list set_max_delay [crossing rsp_fifo wr clk_host 1]] \
  func:99 [list set_false_path [crossing rsp_fifo wr clk_host 1]] \
  func:100 [list set_max_delay [crossing rsp_fifo rd clk_core]] \
  func:101 [list set_false_path [crossing rsp_fifo rd clk_core]] \
  func:104 [list set_max_delay [crossing tx_fifo wr clk_mac 1]] \
  func:105 [list set_false_path [crossing tx_fifo wr clk_mac 1]] \
  func:106 [list set_max_delay [crossing tx_fifo rd clk_core]] \
  func:107 [list set_false_path [crossing tx_fifo rd clk_core]] \
  func:110 [list set_max_delay [crossing rx_fifo wr clk_core 1]] \
  func:111 [list set_false_path [crossing rx_fifo wr clk_core 1]] \
  func:112 [list set_max_delay [crossing rx_fifo rd clk_mac]] \
  func:113 [list set_false_path [crossing rx_fifo rd clk_mac]] \
  shift:47 [list set_max_delay $reset_synchronizers] \
  shift:48 [list set_false_path $reset_synchronizers] \
  shift:55 {set_max_delay {{scan * */D}}} \
  shift:56 {set_false_path {{scan * */D}}} \
  shift:61 {set_max_delay {{scan * */D}}} \
  shift:62 {set_false_path {{scan * */D}}} \
  shift:63 {set_max_delay {{port - host_*} {port - mac_*}}} \
  shift:64 {set_false_path {{port - host_*} {port - mac_*}}} \
]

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
# Each exception is kept with its SDC line. Delay limits are applied at once, because they also time
# paths that have no clock. False paths, multicycle paths and clock groups are held back, so that every
# path that one of them names can still be found.
set exceptions {}
proc record {command arguments} {
  set site ?
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source"} {
      set site [file tail [dict get $frame file]]:[dict get $frame line]
      break
    }
  }
  lappend ::exceptions [list $command $site $arguments]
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
  lassign $exception command site arguments
  set ends [dict create]
  foreach filter [filters $command $arguments] {
    foreach end [find_timing_paths -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1 {*}$filter] {
      set pin [get_property $end endpoint]
      dict set ends [get_full_name $pin] $pin
    }
  }
  incr total [dict size $ends]

  set key $mode:[lindex [split $site :] end]
  set allowed {}
  if {![dict exists $stated $key]} {
    puts "exception_report  $site ($command) has no stated endpoints in mode $mode"
    incr misses
  } else {
    lassign [dict get $stated $key] stated_command allowed
    dict set used $key 1
    if {$stated_command ne $command} {
      puts "exception_report  $site is a $command, but its stated endpoints are those of a $stated_command"
      incr misses
    }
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
    puts "exception_report  the stated endpoints of $key name no exception of [file tail $sdc]"
    incr misses
  }
}
puts "exception_report: mode $mode, $total endpoints in [llength $exceptions] exceptions ([dict size $distinct] distinct)"
if {$misses} {
  puts "exception_report: FAIL in mode $mode"
  exit 1
}
puts "exception_report: PASS in mode $mode"
