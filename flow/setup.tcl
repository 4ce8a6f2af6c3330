set design marostica_fmc
set platform $::env(PLATFORM_DIR)
set out $::env(FLOW_OUT)
set stage $::env(FLOW_STAGE)
file mkdir $out $out/reports

set_thread_count $::env(FLOW_THREADS)

# technology, cells and macros
# Each corner has its cell libraries; the macros have a typical view alone, which serves every corner.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
set corners $::env(FLOW_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
proc corner_libraries {corner} {
  concat $::env(FLOW_LIBS_$corner) $::env(FLOW_MACRO_LIBS)
}
foreach corner $corners {
  foreach library [corner_libraries $corner] {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $library
    } else {
      read_liberty $library
    }
  }
}

# design
set input $::env(FLOW_INPUT)
if {[file extension $input] eq ".v"} {
  read_verilog $input
  link_design $design
} else {
  read_db $input
}

# Each mode's constraints are timed in a scene of their own at each corner. A query in the
# constraints that finds nothing is a fault of the constraints or of the netlist, so every query is
# counted while a file is read and the stage stops on an empty one.
proc read_constraints {file mode} {
  set ::unmatched {}
  foreach query {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename $query ::counted_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [::counted_QUERY {*}$args]
      if {![llength $found]} { lappend ::unmatched "QUERY $args" }
      return $found
    }]
  }
  read_sdc -mode $mode $file
  foreach query {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::counted_$query $query
  }
  if {[llength $::unmatched]} {
    puts "Error: [llength $::unmatched] queries in $file match nothing: [join $::unmatched {; }]"
    exit 1
  }
  foreach corner $::corners {
    if {[catch {get_scenes ${mode}_$corner} found] || ![llength $found]} {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
  }
}

source $platform/setRC.tcl

# Signals route on M2 to M7 (M1 for pin access alone); M8 and M9 carry the grid. The setting needs the
# tracks, which the floorplan makes.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal M2-M7
}

# cells that no step may add
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DHL* DLL*}

# Steps of the layout tool that the flow leaves to it run here when the hooks define them.
if {$::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
proc run_hook {name} {
  if {[llength [info procs ::hook_$name]]} {
    ::hook_$name
  }
}
run_hook setup

proc save_stage {name} {
  global out
  write_db $out/$name.odb
  write_def $out/$name.def
  write_verilog $out/$name.v
}
