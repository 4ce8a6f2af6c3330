set platform $::env(PLATFORM_DIR)
set_thread_count $::env(CHECK_THREADS)

# A script that cannot read its inputs fails with exit code 2 rather than report on part of them.
proc give_up {message} {
  puts "$::check_key  cannot run: $message"
  exit 2
}
foreach name {CHECK_DEF CHECK_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : ""}]] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
if {[info exists ::env(CHECK_LIBS)]} {
  foreach library $::env(CHECK_LIBS) { read_liberty $library }
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  give_up "reading $::env(CHECK_DEF): $message"
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc area_um2 {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# taps, fillers and decaps, which hold no logic
proc physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}}
}

# Each mode is timed at the session's corner with the clocks propagated. A routed layout is timed on
# its extracted parasitics (CHECK_SPEF), an earlier stage on placement estimates.
proc read_modes {modes} {
  set ::clock_tree_built 1
  set ::parasitic_misses 0
  foreach mode $modes {
    set sdc $::env(CHECK_[string toupper $mode]_SDC)
    if {[catch {read_sdc -mode $mode $sdc} message]} {
      give_up "reading $sdc: $message"
    }
    define_scene $mode -mode $mode -liberty $::env(CHECK_LIBS)
  }
  source $::platform/setRC.tcl
  set routed 0
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {[info exists ::env(CHECK_SPEF)] && [file readable $::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    check_annotation [file tail $::env(CHECK_SPEF)]
  } elseif {$routed} {
    give_up "the layout is routed, but there are no extracted parasitics"
  } else {
    # clock wires are estimated on M5, where the trees are routed
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set ::parasitics "estimated from the placement"
  }
}

# drivers without parasitics
# A net without a load gets no wire, so the extraction leaves it out (read-data bits of a macro and adder
# carries that no logic uses); such drivers are counted by class and are no miss. A loaded driver without
# parasitics, or with parasitics that leave out one of its loads, would be timed on its pin loads alone,
# so each kind is a miss, which the scripts count through parasitic_misses.
proc check_annotation {spef} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set found [dict create]
  set listed [dict create]
  set kind ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set found $kind $count
      dict set listed $kind {}
    } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      dict lappend listed $kind $name
    } elseif {[string trim $line] ne ""} {
      give_up "report_parasitic_annotation printed '$line'"
    }
  }
  foreach kind {unannotated {partially unannotated}} {
    if {![dict exists $found $kind] || [llength [dict get $listed $kind]] != [dict get $found $kind]} {
      give_up "report_parasitic_annotation gave no full list of $kind drivers"
    }
  }

  set macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [[$inst getMaster] getName] 1
    }
  }
  set unloaded [dict create macro 0 cell 0 port 0]
  set loaded {}
  foreach name [dict get $listed unannotated] {
    set driver [get_pins -quiet [list $name]]
    set class port
    if {[llength $driver]} {
      set class cell
      if {[dict exists $macros [get_property [get_property $driver instance] ref_name]]} {
        set class macro
      }
    } else {
      set driver [get_ports -quiet [list $name]]
    }
    if {[llength $driver] != 1} {
      give_up "the timer has no pin or port $name"
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads 0
    if {[llength $net]} {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
      lappend loaded $name
    } else {
      dict incr unloaded $class
    }
  }
  set partial [dict get $listed {partially unannotated}]

  if {[llength $loaded]} {
    foreach name $loaded { puts "unannotated loaded driver $name" }
    puts "$::check_key  [llength $loaded] loaded drivers have no parasitics in $spef (first [lindex $loaded 0])"
    incr ::parasitic_misses
  }
  if {[llength $partial]} {
    foreach name $partial { puts "partly annotated driver $name" }
    puts "$::check_key  [llength $partial] drivers have parasitics in $spef that leave out loads\
      (first [lindex $partial 0])"
    incr ::parasitic_misses
  }
  set ::parasitics [format "extracted (%s), %d loaded drivers without parasitics and %d with loads left out" \
    $spef [llength $loaded] [llength $partial]]
  append ::parasitics [format ", %d unloaded drivers without wires (%d macro pins, %d cell pins, %d ports)" \
    [tcl::mathop::+ {*}[dict values $unloaded]] [dict get $unloaded macro] [dict get $unloaded cell] \
    [dict get $unloaded port]]
}

# scan paths
# From the net at a scan input (SI of a scan flop, D of a lockup latch, a scan_out port) back to what
# launches it, through the buffers and inverters that repair puts in. Returns the kind (flop, latch or
# port), the instance or port name, and the number of inversions on the way. Any other cell on a scan
# path stops the script.
proc trace_back {net where} {
  set inversions 0
  while 1 {
    if {$net eq "NULL"} {
      give_up "$where is not connected"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName] $inversions]
        }
      }
      give_up "net [$net getName] behind $where has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {^(BUF|HB)} { }
      {^(INV|CKINV)} { incr inversions }
      {^AND2} {
        if {![string match scan_out_gate* [$inst getName]]} {
          give_up "scan path behind $where through [$inst getName] ($master)"
        }
      }
      {^SDF} { return [list flop [$inst getName] [expr {$inversions + 1}]] }
      {^DLL} { return [list latch [$inst getName] $inversions] }
      default {
        give_up "scan path behind $where through [$inst getName] ($master)"
      }
    }
    set net [[$inst findITerm A] getNet]
  }
}
