# Fillers, widest first, in both flavours: a gap is filled by the cells of its neighbours' implant.
proc fill_cells {} {
  set cells {}
  set flavours {R L}
  if {[[ord::get_db] findMaster FILLER_ASAP7_75t_SL] ne "NULL"} {
    lappend flavours SL
  }
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt $flavours {
      lappend cells ${kind}_ASAP7_75t_$vt
    }
  }
  return $cells
}

# The kit has one set of extraction rules, so one extraction serves all three corners. The file is read
# once for all of them: read again corner by corner, it left the clock latencies of the corners read
# first about 100 ps short, and hold repair then padded paths that met.
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# area of the hold cells against the standard cells, taps and fillers left out
proc hold_share {} {
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }
  list $hold_cells $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]
}

proc report_scenes {stage prefix} {
  file delete $prefix.slack.rpt
  foreach scene [get_scenes {func_* shift_*}] {
    set name [get_name $scene]
    puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
    report_checks -scenes $name -path_delay min_max -format slack_only >> $prefix.slack.rpt
  }
  report_checks -path_delay max -group_path_count 10 -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix.hold.rpt
  lassign [hold_share] count area total share
  puts [format "%s: hold cells %d, %.1f um2 of %.1f um2 of standard cells (%.2f%%)" $stage $count $area $total $share]
  report_clock_trees $stage $prefix.trees.rpt
}

proc extract_and_report {stage prefix} {
  extract_corners $prefix.spef
  report_scenes $stage $prefix
}

# markers in the router's report; a missing report counts as a failure
proc router_violations {file} {
  if {![file exists $file]} {
    puts "Error: the router wrote no report $file"
    exit 1
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
