set check_key design_views
source [file join [file dirname [info script]] check_setup.tcl]
set out $::env(CHECK_VIEWS)
file mkdir [file dirname $out]

# netlist without taps, fillers and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[physical_only $master]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out.v

# parasitics of the routed metal
# A stage before routing has no wires to extract, and its timing stays on placement estimates. A net
# without a load has no wire either, and stays out of the file.
set routed 0
set unloaded 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {$loads} {
    lappend unrouted [$net getName]
  } else {
    incr unloaded
  }
}
file delete $out.spef
if {$routed} {
  # The technology LEF gives no resistance, so the layers take the platform's RC settings, as in the
  # flow. These are given in the cell libraries' units (kohm and um), so the libraries must be loaded
  # first, or a layer gets 1e-9 of its resistance. Without the settings the extraction guesses the
  # resistance from the shapes, about a quarter high on the signed-off layout.
  if {![info exists ::env(CHECK_LIBS)] || $::env(CHECK_LIBS) eq ""} {
    give_up "CHECK_LIBS is not set, and the RC settings need the libraries' units"
  }
  source $platform/setRC.tcl
  foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
    set resistance [[[ord::get_db_tech] findLayer $name] getResistance]
    if {$resistance < 1e-3} {
      give_up "layer $name has $resistance ohm per square after the RC settings"
    }
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out.spef
  puts "design_views: netlist and parasitics of $routed routed nets from [file tail $::env(CHECK_DEF)],\
    $unloaded nets without a load left out"
  if {[llength $unrouted]} {
    puts "design_views: [llength $unrouted] loaded nets have no wire (first [lindex $unrouted 0]) and no parasitics"
  }
} else {
  puts "design_views: netlist from [file tail $::env(CHECK_DEF)], which has no routing to extract"
}
