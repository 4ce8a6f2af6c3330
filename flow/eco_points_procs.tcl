# Procedures that the stages of a change made at its points share (flow/eco_points.tcl,
# flow/eco_points_repair.tcl).
proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}
}
proc base_name {name} {
  regsub {\$_[A-Za-z0-9_]+_$} [string map {\\ {}} $name] {} base
  return $base
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
# Fill under the given cells and a cell's width on either side of each is taken out; returns how many.
# The fill is indexed by row once, so that each cell looks only at the fill of the rows near it.
proc take_fill {insts} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach other [$block getInsts] {
    if {[is_fill $other]} {
      dict lappend rows [lindex [$other getLocation] 1] $other
    }
  }
  set gone [dict create]
  set fill_removed 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x0 [expr {$x - $width}]
    set x1 [expr {$x + 2 * $width}]
    # standard cells are one row high, so only the fill of the rows within a row of the cell (its own, or
    # two for a cell not yet legalized) can overlap it
    set near {}
    foreach row [dict keys $rows] {
      if {$row > $y - $height && $row < $y + $height} {
        lappend near {*}[dict get $rows $row]
      }
    }
    foreach other $near {
      if {[dict exists $gone $other]} continue
      set box [$other getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y && [$box yMin] < $y + $height} {
        dict set gone $other 1
        odb::dbInst_destroy $other
        incr fill_removed
      }
    }
  }
  return $fill_removed
}
