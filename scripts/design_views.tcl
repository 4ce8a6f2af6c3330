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
# A stage before routing has no wires to extract, and its timing stays on placement estimates.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
file delete $out.spef
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out.spef
  puts "design_views: netlist and parasitics of $routed routed nets from [file tail $::env(CHECK_DEF)]"
} else {
  puts "design_views: netlist from [file tail $::env(CHECK_DEF)], which has no routing to extract"
}
