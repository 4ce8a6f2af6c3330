source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] routed.tcl]
set ::clock_tree_built 1
read_constraints $::env(FLOW_FUNC_SDC) func
read_constraints $::env(FLOW_SHIFT_SDC) shift
set_routing_layers -signal M2-M7 -clock M5-M6
set block [ord::get_db_block]
set reports $out/reports

# Detailed routing of a large ECO can end with violations where the new cells crowd. The nets named in
# the last report are routed again from scratch, up to three times; with none left the database stands.
set report $::env(FLOW_ECO_DRC)
for {set round 1} {$round <= 3} {incr round} {
  set count [router_violations $report]
  if {!$count} break
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names {}
  foreach {- list} [regexp -all -inline -line {srcs:(.*)$} $text] {
    foreach source $list {
      if {[regexp {^net:(.+)$} $source - name]} {
        lappend names $name
      }
    }
  }
  global_route -start_incremental
  set torn 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr torn
    }
  }
  global_route -end_incremental
  puts "eco: round $round, $count router violations, $torn nets routed again"
  set report $reports/${stage}_drc_$round.rpt
  detailed_route -output_drc $report -droute_end_iter 64
}
puts "eco: [router_violations $report] router violations after detailed routing"
file copy -force $report $reports/${stage}_drc.rpt
save_stage $stage
