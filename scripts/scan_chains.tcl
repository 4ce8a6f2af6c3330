set check_key scan_shift
source [file join [file dirname [info script]] check_setup.tcl]

# chains as the layout has them
# Each scan_out port is traced back to its scan_in port. A lockup latch passes its input on the
# falling edge before the next flop samples, so it adds no shift cycle.
set traced [dict create]
set plusargs {}
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
  incr chains
  set elements {}
  set inversions 0
  set net [$bterm getNet]
  set where [$bterm getName]
  while 1 {
    lassign [trace_back $net $where] kind name flips
    incr inversions $flips
    if {$kind eq "port"} break
    set elements [linsert $elements 0 [list $kind $name]]
    if {[llength $elements] > 100000} {
      give_up "chain $chain does not end at a scan input"
    }
    set inst [$block findInst $name]
    set where "$name/[expr {$kind eq "flop" ? "SI" : "D"}]"
    set net [[$inst findITerm [expr {$kind eq "flop" ? "SI" : "D"}]] getNet]
  }
  if {$name ne "scan_in\[$chain\]"} {
    give_up "scan_out\[$chain\] is reached from $name"
  }
  set flops [llength [lsearch -all -index 0 $elements flop]]
  set latches [expr {[llength $elements] - $flops}]
  dict set traced $chain $elements
  puts "scan_chains: chain $chain from $name, $flops flops, $latches lockup latches, $inversions inversions"
  lappend plusargs "+length$chain=$flops" "+invert$chain=[expr {$inversions % 2}]"
}
if {$chains != 8} {
  give_up "the layout has $chains scan_out ports, not 8"
}

# chains as the flow describes them
# Each line of the description is 'chain index flop NAME CLOCK' or 'chain index lockup NAME FROM TO'.
if {![file readable $::env(CHECK_CHAINS)]} {
  give_up "$::env(CHECK_CHAINS) is missing"
}
set described [dict create]
set channel [open $::env(CHECK_CHAINS)]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^(\d+) (\d+) flop (\S+) (\S+)$} $line -> chain index name clock]} {
    dict lappend described $chain [list flop $name]
  } elseif {[regexp {^(\d+) (\d+) lockup (\S+) (\S+) (\S+)$} $line -> chain index name from to]} {
    dict lappend described $chain [list latch $name]
  } else {
    give_up "line $number of $::env(CHECK_CHAINS) is not understood: $line"
  }
}
close $channel
set differences 0
dict for {chain elements} $traced {
  set expected [expr {[dict exists $described $chain] ? [dict get $described $chain] : {}}]
  if {$elements ne $expected} {
    set index 0
    while {[lindex $elements $index] eq [lindex $expected $index]} {
      incr index
    }
    puts "scan_shift  chain $chain of the layout leaves its description at element $index\
      ([lindex $elements $index 1] against [lindex $expected $index 1])"
    incr differences
  }
}

set channel [open $::env(CHECK_PLUSARGS) w]
puts $channel [join $plusargs "\n"]
close $channel
if {$differences} {
  exit 1
}
puts "scan_chains: all $chains chains match [file tail $::env(CHECK_CHAINS)]"
