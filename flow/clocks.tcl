proc is_register_master {name} {
  regexp {^(SDF|DFF|DLL|DHL)} $name
}

# Latency of every register and macro clock pin of a clock in one scene, midway between its early and
# late arrival, as {pin latency macro}.
proc clock_sinks {clock scene} {
  set pins {}
  set macros [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        set pin [get_pins [list [$inst getName]/[[$iterm getMTerm] getName]]]
        dict set macros [get_full_name $pin] 1
        lappend pins [list $pin 1]
      }
    }
  }
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {![dict exists $macros [get_full_name $pin]]} {
      lappend pins [list $pin 0]
    }
  }
  set head "($clock ^) r "
  set sinks {}
  foreach entry $pins {
    lassign $entry pin macro
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
    lappend sinks [list [get_full_name $pin] [expr {($early + $late) / 2}] $macro]
  }
  return $sinks
}

# insertion and skew of each functional clock, macro pins counted, into a file and the log
proc report_clock_trees {stage file} {
  set channel [open $file w]
  puts $channel [format "%-8s %-10s %8s %8s %8s %8s %6s %6s" scene clock first last skew flops_skew flops macros]
  foreach scene {func_ss func_tt func_ff} {
    if {[catch {get_scenes $scene} found] || ![llength $found]} continue
    foreach clock {clk_core clk_host clk_mac} {
      set all {}
      set flops {}
      set macros 0
      foreach sink [clock_sinks $clock $scene] {
        lassign $sink pin latency macro
        lappend all $latency
        if {$macro} {
          incr macros
        } else {
          lappend flops $latency
        }
      }
      if {![llength $all]} continue
      set first [tcl::mathfunc::min {*}$all]
      set last [tcl::mathfunc::max {*}$all]
      set flops_skew [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]
      set line [format "%-8s %-10s %8.1f %8.1f %8.1f %8.1f %6d %6d" $scene $clock $first $last \
        [expr {$last - $first}] $flops_skew [llength $flops] $macros]
      puts $channel $line
      puts "$stage: tree $line"
    }
  }
  close $channel
}
