# Reset-domain crossings on the synthesized netlist, in the functional mode (scan_mode and scan_en held
# at 0).
#
# Every register belongs to one reset domain. A flop whose set or clear pin is driven belongs to the
# reset port that drives that pin. Any other register belongs to a reset that resets it through its data
# input, which is the case when two edges of its own clock make its state constant with one source of
# that reset held asserted and every other input and register unknown, and leave it unknown with no
# source asserted. A register that two resets reset in this way takes the one of its own clock when that
# is one of them, and otherwise the first of rst_core_n, rst_host_n and rst_mac_n. A register that no
# reset resets belongs to the reset of its clock, as given under clock domains, where the clock is the
# port at the root of its clock tree, through buffers, muxes and clock gates. A macro input and a clock
# gate enable belong to the reset of the clock that samples them.
#
# A reset source is a reset input port or the output of a flop whose set or clear pin is driven, and it
# carries the reset port that drives that pin. A source that reaches within the cycle, through any
# number of gates and no register, a port output or the data input, clock gate enable or macro input of
# a domain other than the one of its reset is a crossing, and fails. The first stage of a synchronizer
# is exempt: a register whose data input is constant with the source asserted, within the cycle, and
# whose output reaches only data inputs of registers on its own clock. Registers of the source's own
# domain pass and are only counted, since hazards within one domain are not judged here. A clock pin
# that a source reaches fails as well, since the rule does not cover it.
#
# Values are 0, 1 or unknown and follow each cell's Liberty function, whose output is constant when it
# is the same for every value of its unknown inputs. Port outputs stay unknown as well: the far side
# samples a port on its own, so a register that follows a handshake there is set by the transfer that
# the far side sees, and a reset that reaches it only through the port does not reset it.

proc give_up {message} {
  puts "reset_domains  cannot run: $message"
  exit 2
}

foreach name {RESET_NETLIST RESET_LIBS RESET_TOP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
foreach file [concat $::env(RESET_NETLIST) $::env(RESET_LIBS)] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}
if {[info exists ::env(CHECK_THREADS)]} {
  set_thread_count $::env(CHECK_THREADS)
}
set reset_ports {rst_core_n rst_host_n rst_mac_n}
set held_ports {scan_mode 0 scan_en 0}

# netlist and cells
foreach library $::env(RESET_LIBS) {
  if {[catch {read_liberty $library} message]} {
    give_up "reading $library: $message"
  }
}
set netlist $::env(RESET_NETLIST)
if {[catch {read_verilog $netlist} message]} {
  give_up "reading $netlist: $message"
}
if {[catch {link_design $::env(RESET_TOP)} message]} {
  give_up "linking $::env(RESET_TOP) in $netlist: $message"
}

# liberty functions
# Liberty binds inversion first, then xor, then and, then or.
proc function_tokens {text} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()]|\s+} $text]
  if {[string length [join $tokens ""]] != [string length $text]} {
    give_up "cannot parse the function '$text'"
  }
  # a space is an and only between two operands
  set result {}
  foreach token $tokens {
    if {[string is space $token]} continue
    if {[llength $result] && [regexp {^([A-Za-z_01)']|[A-Za-z_].*)$} [lindex $result end]]
        && [regexp {^([A-Za-z_01(!]|[A-Za-z_].*)$} $token]} {
      lappend result *
    }
    lappend result $token
  }
  return $result
}

proc parse_or {} {
  set left [parse_and]
  while {[lindex $::tokens $::position] in {+ |}} {
    incr ::position
    set left "($left || [parse_and])"
  }
  return $left
}

proc parse_and {} {
  set left [parse_xor]
  while {[lindex $::tokens $::position] in {* &}} {
    incr ::position
    set left "($left && [parse_xor])"
  }
  return $left
}

proc parse_xor {} {
  set left [parse_not]
  while {[lindex $::tokens $::position] eq "^"} {
    incr ::position
    set left "($left ^ [parse_not])"
  }
  return $left
}

proc parse_not {} {
  set token [lindex $::tokens $::position]
  incr ::position
  if {$token eq "!"} {
    set operand "(![parse_not])"
  } elseif {$token eq "("} {
    set operand [parse_or]
    if {[lindex $::tokens $::position] ne ")"} {
      give_up "unbalanced parentheses in '$::function_text'"
    }
    incr ::position
  } elseif {$token in {0 1}} {
    set operand $token
  } elseif {[regexp {^[A-Za-z_]} $token]} {
    set index [lsearch -exact $::function_inputs $token]
    if {$index < 0} {
      set index [llength $::function_inputs]
      lappend ::function_inputs $token
    }
    set operand "((\$index >> $index) & 1)"
  } else {
    give_up "unexpected '$token' in '$::function_text'"
  }
  while {[lindex $::tokens $::position] eq "'"} {
    incr ::position
    set operand "(!$operand)"
  }
  return $operand
}

# returns the inputs in index order and the Tcl expression
proc compile_function {text} {
  set ::function_text $text
  set ::tokens [function_tokens $text]
  set ::position 0
  set ::function_inputs {}
  set expression [parse_or]
  if {$::position != [llength $::tokens]} {
    give_up "cannot parse the function '$text'"
  }
  list $::function_inputs $expression
}

proc port_bits {port} {
  if {[$port is_bus] || [$port has_members]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits {*}[port_bits [$members next]]
    }
    $members finish
    return $bits
  }
  return [list $port]
}

proc edge_value {edge} {
  dict get {rise 1 fall 0} $edge
}

# set and clear levels
# A set or clear pin asserts at the level that its arcs drive it to, and forces the output value that
# they end at. The arcs that a cell gives for one pin while another is asserted (a clear that wins as
# the set is released) are left out: a pin with conditional arcs is judged on those whose condition
# holds with every pin already resolved at its inactive level, and a pin without them on all its arcs.
proc resolve_async {name arcs} {
  set resolved [dict create]
  set progress 1
  while {$progress && [dict size $resolved] < [dict size $arcs]} {
    set progress 0
    dict for {pin pin_arcs} $arcs {
      if {[dict exists $resolved $pin]} continue
      set conditional [lmap arc $pin_arcs { expr {[lindex $arc 0] ne "" ? $arc : [continue]} }]
      if {[llength $conditional]} {
        set pin_arcs [lmap arc $conditional {
          expr {[condition_holds [lindex $arc 0] $resolved] ? $arc : [continue]}
        }]
      }
      set levels [lsort -unique [lmap arc $pin_arcs { lindex $arc 1 }]]
      if {[llength $levels] != 1} continue
      set forces [dict create]
      foreach arc $pin_arcs {
        dict set forces [lindex $arc 2] [lindex $arc 3] 1
      }
      dict for {output values} $forces {
        if {[dict size $values] != 1} {
          give_up "cell $name has set or clear arcs from $pin that force both values on $output"
        }
        dict set forces $output [dict keys $values]
      }
      dict set resolved $pin [dict create level $levels forces $forces]
      set progress 1
    }
  }
  if {[dict size $resolved] < [dict size $arcs]} {
    give_up "cell $name has set or clear arcs whose asserted levels cannot be told apart"
  }
  return $resolved
}

proc condition_holds {condition resolved} {
  lassign [compile_function $condition] used expression
  set fixed 0
  set mask 0
  set position 0
  foreach pin $used {
    if {[dict exists $resolved $pin]} {
      set mask [expr {$mask | (1 << $position)}]
      if {[dict get $resolved $pin level] == 0} {
        set fixed [expr {$fixed | (1 << $position)}]
      }
    }
    incr position
  }
  for {set index 0} {$index < (1 << [llength $used])} {incr index} {
    if {($index & $mask) == $fixed && [expr $expression]} {
      return 1
    }
  }
  return 0
}

# cell models
# The kind of a cell and the role of each pin come from its Liberty function and arcs, never from names.
proc model_cell {lib_cell} {
  set name [get_name $lib_cell]
  set inputs {}
  set outputs {}
  set internal {}
  set roles [dict create]
  set functions [dict create]
  set ports [$lib_cell liberty_port_iterator]
  while {[$ports has_next]} {
    foreach port [port_bits [$ports next]] {
      if {[$port is_pwr_gnd]} continue
      switch [get_property $port direction] {
        input { lappend inputs [$port name] }
        output { lappend outputs [$port name] }
        internal { lappend internal [$port name] }
        default { give_up "cell $name has port [$port name] of direction [get_property $port direction]" }
      }
      if {[$port tristate_enable] ne ""} {
        give_up "cell $name has a three-state output [$port name]"
      }
      if {[get_property $port direction] eq "input" && [get_property $port is_clock]} {
        dict set roles [$port name] clock 1
      }
      if {[get_property $port direction] eq "output"} {
        dict set functions [$port name] [$port function]
      }
    }
  }
  $ports finish
  set clocked {}
  set combinational {}
  set async [dict create]
  set sampling [dict create]
  foreach arc_set [$lib_cell timing_arc_sets] {
    set from [[$arc_set from] name]
    set to [[$arc_set to] name]
    switch -- [$arc_set role] {
      setup - hold {
        dict set roles $to data 1
        dict set roles $from clock 1
        dict set sampling $to $from 1
      }
      recovery - removal {
        dict set roles $from clock 1
      }
      {Reg Clk to Q} {
        dict set roles $from clock 1
        lappend clocked $to
      }
      {Reg Set/Clr} {
        dict set roles $from async 1
        foreach arc [$arc_set timing_arcs] {
          dict lappend async $from [list [$arc_set when] [edge_value [$arc from_edge_name]] $to \
            [edge_value [$arc to_edge_name]]]
        }
      }
      combinational {
        dict lappend combinational $to $from
      }
      width - period - skew - {nochange setup} - {nochange hold} - {non-sequential setup} - {non-sequential hold} {}
      default {
        give_up "cell $name has a timing arc of role '[$arc_set role]' ([$arc_set full_name]), which the\
          check does not model"
      }
    }
  }

  set model [dict create name $name inputs $inputs outputs {} kind logic roles {} async {} sampling $sampling \
    functions $functions]
  foreach output $outputs {
    set text [dict get $functions $output]
    if {$text ne ""} {
      lassign [compile_function $text] used expression
      set outside [lmap pin $used { expr {$pin in $inputs ? [continue] : $pin} }]
      if {[llength $outside] == 0} {
        set count [llength $used]
        if {$count > 12} {
          give_up "cell $name has $count inputs on $output, too many for its truth table"
        }
        set table ""
        for {set index 0} {$index < (1 << $count)} {incr index} {
          append table [expr $expression]
        }
        dict set model outputs $output [list logic $used $table]
        foreach pin $used {
          dict set roles $pin logic 1
        }
      } elseif {[llength $outside] == [llength $used]
          && [llength [lmap pin $used { expr {$pin in $internal ? [continue] : $pin} }]] == 0} {
        dict set model outputs $output [list state]
      } else {
        give_up "cell $name has the function '$text' on $output, which mixes inputs and internal pins"
      }
    } elseif {$output in $clocked} {
      dict set model outputs $output [list state]
    } elseif {[dict exists $combinational $output]} {
      set from [lsort -unique [dict get $combinational $output]]
      foreach pin $from {
        if {![dict exists $roles $pin clock]} {
          give_up "cell $name has no function on $output, which $pin reaches through a combinational arc"
        }
      }
      dict set model outputs $output [list clock $from]
    } else {
      give_up "cell $name has no function on $output"
    }
  }

  set kinds [lsort -unique [lmap output $outputs { lindex [dict get $model outputs $output] 0 }]]
  if {"clock" in $kinds} {
    dict set model kind gate
  } elseif {"state" in $kinds} {
    set stored [lmap output $outputs {
      expr {[lindex [dict get $model outputs $output] 0] eq "state" && [dict get $functions $output] ne "" ? $output : [continue]}
    }]
    dict set model kind [expr {[llength $stored] ? "register" : "macro"}]
    if {"logic" in $kinds} {
      give_up "cell $name has both stored and combinational outputs"
    }
  }
  dict set model async [resolve_async $name $async]
  foreach pin $inputs {
    dict set model roles $pin [expr {[dict exists $roles $pin] ? [dict keys [dict get $roles $pin]] : {}}]
  }
  return $model
}

# connectivity
# a port bit stands as instance "-"
set model_of [dict create]
set instances {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set inst [$leaves next]
  set inst_name [get_full_name $inst]
  set lib_cell [$inst liberty_cell]
  if {$lib_cell eq "NULL"} {
    give_up "instance $inst_name of [get_name [$inst cell]] has no Liberty view"
  }
  set cell_name [get_name $lib_cell]
  if {![dict exists $model_of $cell_name]} {
    dict set model_of $cell_name [model_cell $lib_cell]
  }
  set cell_of($inst_name) $cell_name
  lappend instances $inst_name
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set net [$pin net]
    if {$net eq "NULL"} continue
    set net_name [get_full_name $net]
    set port [$pin port_name]
    set net_of($inst_name/$port) $net_name
    if {[get_property $pin direction] eq "output"} {
      if {[info exists driver($net_name)]} {
        give_up "net $net_name has two drivers, [join $driver($net_name) /] and $inst_name/$port"
      }
      set driver($net_name) [list $inst_name $port]
    } elseif {[get_property $pin direction] eq "input"} {
      lappend loads($net_name) [list $inst_name $port]
    } else {
      give_up "pin $inst_name/$port has direction [get_property $pin direction]"
    }
  }
  $pins finish
}
$leaves finish
if {[llength $instances] == 0} {
  give_up "$netlist holds no cells"
}

proc top_bits {port} {
  if {![$port is_bus]} {
    return [list $port]
  }
  set bits {}
  set members [$port member_iterator]
  while {[$members has_next]} {
    lappend bits [$members next]
  }
  $members finish
  return $bits
}
foreach port [get_ports *] {
  foreach bit [top_bits $port] {
    set name [get_name $bit]
    set direction [get_property [get_ports [list $name]] direction]
    set net [get_nets -quiet [list $name]]
    if {[llength $net] != 1} {
      give_up "port $name has no net of its name"
    }
    set net_name [get_full_name $net]
    set port_net($name) $net_name
    if {$direction eq "input"} {
      if {[info exists driver($net_name)]} {
        give_up "input port $name also has the driver [join $driver($net_name) /]"
      }
      set driver($net_name) [list - $name]
    } elseif {$direction eq "output"} {
      lappend loads($net_name) [list - $name]
      set port_output($net_name) 1
    } else {
      give_up "port $name has direction $direction"
    }
  }
}
foreach name [concat $reset_ports [dict keys $held_ports]] {
  if {![info exists port_net($name)] || [lindex $driver($port_net($name)) 0] ne "-"} {
    give_up "$netlist has no input port $name"
  }
}

proc model {inst} {
  dict get $::model_of $::cell_of($inst)
}

# logic outputs of each instance, as output net, model key, truth table and input nets
foreach inst $instances {
  set cell $cell_of($inst)
  dict for {output description} [dict get [model $inst] outputs] {
    if {[lindex $description 0] ne "logic"} continue
    lassign $description - used table
    set inputs {}
    foreach pin $used {
      if {![info exists net_of($inst/$pin)]} {
        give_up "input $inst/$pin is not connected"
      }
      lappend inputs $net_of($inst/$pin)
    }
    set net [expr {[info exists net_of($inst/$output)] ? $net_of($inst/$output) : ""}]
    lappend logic_of($inst) [list $output $net $cell/$output $table $inputs $used]
  }
}

# three-valued evaluation
proc evaluate {key table pattern} {
  if {[info exists ::evaluated($key/$pattern)]} {
    return $::evaluated($key/$pattern)
  }
  set base 0
  set free {}
  set position 0
  foreach value [split $pattern ""] {
    if {$value eq "1"} {
      set base [expr {$base | (1 << $position)}]
    } elseif {$value eq "x"} {
      lappend free $position
    }
    incr position
  }
  set result ""
  for {set choice 0} {$choice < (1 << [llength $free])} {incr choice} {
    set index $base
    set bit 0
    foreach position $free {
      if {($choice >> $bit) & 1} {
        set index [expr {$index | (1 << $position)}]
      }
      incr bit
    }
    set value [string index $table $index]
    if {$result eq ""} {
      set result $value
    } elseif {$value ne $result} {
      set result x
      break
    }
  }
  set ::evaluated($key/$pattern) $result
}

# whether input number target can change the output while the other inputs keep their known values
proc sensitive {key table pattern target} {
  if {[info exists ::sensed($key/$pattern/$target)]} {
    return $::sensed($key/$pattern/$target)
  }
  set base 0
  set free {}
  set position 0
  foreach value [split $pattern ""] {
    if {$position != $target} {
      if {$value eq "1"} {
        set base [expr {$base | (1 << $position)}]
      } elseif {$value eq "x"} {
        lappend free $position
      }
    }
    incr position
  }
  set result 0
  for {set choice 0} {$choice < (1 << [llength $free]) && !$result} {incr choice} {
    set index $base
    set bit 0
    foreach position $free {
      if {($choice >> $bit) & 1} {
        set index [expr {$index | (1 << $position)}]
      }
      incr bit
    }
    if {[string index $table $index] ne [string index $table [expr {$index | (1 << $target)}]]} {
      set result 1
    }
  }
  set ::sensed($key/$pattern/$target) $result
}

proc pattern {values_name inputs} {
  upvar 1 $values_name values
  set pattern ""
  foreach net $inputs {
    append pattern [expr {[info exists values($net)] ? $values($net) : "x"}]
  }
  return $pattern
}

# constant propagation
# Values only go from unknown to a constant, so a net that changes twice is a fault. With boundary set,
# nets at output ports keep the values that they start with.
proc propagate {values_name start {boundary 0}} {
  upvar 1 $values_name values
  set queue $start
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      if {![info exists ::logic_of($inst)]} continue
      foreach logic $::logic_of($inst) {
        lassign $logic output net key table inputs
        if {$net eq "" || ($boundary && [info exists ::port_output($net)])} continue
        set value [evaluate $key $table [pattern values $inputs]]
        if {$value eq "x"} continue
        if {[info exists values($net)]} {
          if {$values($net) ne $value} {
            give_up "net $net of $inst/$output turns from $values($net) to $value"
          }
          continue
        }
        set values($net) $value
        if {[info exists ::loads($net)]} {
          foreach load $::loads($net) {
            lappend next [lindex $load 0]
          }
        }
      }
    }
    set queue [lsort -unique $next]
  }
}

# functional mode
array set held {}
set start {}
dict for {name value} $held_ports {
  set held($port_net($name)) $value
  foreach load [expr {[info exists loads($port_net($name))] ? $loads($port_net($name)) : {}}] {
    lappend start [lindex $load 0]
  }
}
foreach inst $instances {
  if {[info exists logic_of($inst)]} {
    foreach logic $logic_of($inst) {
      if {[llength [lindex $logic 4]] == 0} {
        lappend start $inst
      }
    }
  }
}
propagate held [lsort -unique $start]

proc value_of {values_name net} {
  upvar 1 $values_name values
  expr {[info exists values($net)] ? $values($net) : "x"}
}

proc base_name {inst} {
  regsub {\$_.*$} $inst "" name
  regsub -all {\[\d+\]} $name "" name
  return $name
}

# clock trees, for the report
proc clocks_of_net {net} {
  if {[info exists ::clock_cache($net)]} {
    return $::clock_cache($net)
  }
  set ::clock_cache($net) {}
  if {![info exists ::driver($net)]} {
    return [set ::clock_cache($net) [list "undriven $net"]]
  }
  lassign $::driver($net) inst pin
  if {$inst eq "-"} {
    return [set ::clock_cache($net) [list $pin]]
  }
  set model [model $inst]
  set description [dict get $model outputs $pin]
  set clocks {}
  switch [lindex $description 0] {
    logic {
      foreach logic $::logic_of($inst) {
        lassign $logic output - key table inputs
        if {$output ne $pin} continue
        set pattern [pattern ::held $inputs]
        for {set index 0} {$index < [llength $inputs]} {incr index} {
          if {[value_of ::held [lindex $inputs $index]] eq "x" && [sensitive $key $table $pattern $index]} {
            lappend clocks {*}[clocks_of_net [lindex $inputs $index]]
          }
        }
      }
    }
    clock {
      foreach from [lindex $description 1] {
        if {[info exists ::net_of($inst/$from)]} {
          lappend clocks {*}[clocks_of_net $::net_of($inst/$from)]
        }
      }
    }
    default {
      lappend clocks [base_name $inst]
    }
  }
  set ::clock_cache($net) [lsort -unique $clocks]
}

proc clock_of_pin {inst pin} {
  set model [model $inst]
  set clocks {}
  if {[dict exists $model sampling $pin]} {
    set clock_pins [dict keys [dict get $model sampling $pin]]
  } else {
    set clock_pins [lmap candidate [dict get $model inputs] {
      expr {"clock" in [dict get $model roles $candidate] ? $candidate : [continue]}
    }]
  }
  foreach clock_pin $clock_pins {
    if {[info exists ::net_of($inst/$clock_pin)]} {
      lappend clocks {*}[clocks_of_net $::net_of($inst/$clock_pin)]
    }
  }
  set clocks [lsort -unique $clocks]
  expr {[llength $clocks] ? [join $clocks ,] : "no clock"}
}

# registers and asynchronously cleared flops
# A flop whose set or clear pin is not held inactive is asynchronously cleared; each of its state
# outputs is a reset source, asserted at the value that the pin forces on it.
set registers {}
set sources {}
foreach inst $instances {
  set model [model $inst]
  if {[dict get $model kind] ne "register"} continue
  set data [lmap pin [dict get $model inputs] { expr {"data" in [dict get $model roles $pin] ? $pin : [continue]} }]
  lappend registers [list $inst $data]
  set driven {}
  dict for {pin async} [dict get $model async] {
    if {![info exists net_of($inst/$pin)]} {
      give_up "the set or clear pin $inst/$pin is not connected"
    }
    set value [value_of held $net_of($inst/$pin)]
    if {$value eq "x"} {
      lappend driven $pin
    } elseif {$value == [dict get $async level]} {
      give_up "$inst/$pin is held asserted in the functional mode"
    }
  }
  if {[llength $driven] > 1} {
    give_up "$inst has both set and clear driven ([join $driven {, }]), which the check does not model"
  }
  if {[llength $driven] == 1} {
    set pin [lindex $driven 0]
    set async_flop($inst) $pin
    dict for {output value} [dict get $model async $pin forces] {
      if {![info exists net_of($inst/$output)]} continue
      set source [base_name $inst]
      if {[llength [dict keys [dict get $model async $pin forces]]] > 1} {
        append source /$output
      }
      lappend sources [list $source $net_of($inst/$output) $value $inst]
    }
  }
}
if {[llength [array names async_flop]] == 0} {
  give_up "$netlist has no asynchronously cleared flop"
}

# next state
# The constant test steps the flops through edges of their clock. The next state of each flop and the
# enables of each clock gate come from the ff and clock gating groups of the Liberty text, since the
# timer does not give them.
proc liberty_cell_texts {files names} {
  set texts [dict create]
  foreach file $files {
    if {[dict size $texts] == [llength $names]} break
    set channel [open $file rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $file]} {
      set data [zlib gunzip $data]
    }
    foreach name $names {
      if {[dict exists $texts $name]} continue
      if {![regexp -indices "cell\\s*\\(\\s*\"?$name\"?\\s*\\)" $data found]} continue
      set begin [lindex $found 1]
      if {[regexp -indices -start $begin {\ncell\s*\(|\n\s+cell\s*\(} $data next]} {
        set end [lindex $next 0]
      } else {
        set end [string length $data]
      }
      dict set texts $name [string range $data $begin $end]
    }
  }
  return $texts
}

proc liberty_value {text attribute} {
  set values [regexp -all -inline "\\m$attribute\\s*:\\s*\"?(\[^\";\]*)\"?\\s*;" $text]
  lmap {- value} $values { string trim $value }
}

# flop: clock pin, next-state table, outputs as state or inverse
proc sequential_model {name model text} {
  set groups [regexp -all -inline {\mff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)} $text]
  if {[llength $groups] != 3 || [regexp {\m(latch|statetable)\s*\(} $text]} {
    give_up "cell $name has no single ff group, which the constant test needs"
  }
  lassign $groups - state inverse
  set clocked [liberty_value $text clocked_on]
  set next [liberty_value $text next_state]
  if {[llength $clocked] != 1 || [llength $next] != 1 || ![regexp {^\w+$} [lindex $clocked 0]]} {
    return {}
  }
  lassign [compile_function [lindex $next 0]] used expression
  foreach pin $used {
    if {$pin ni [dict get $model inputs]} {
      give_up "cell $name has the next state '[lindex $next 0]', which names $pin"
    }
  }
  set table ""
  for {set index 0} {$index < (1 << [llength $used])} {incr index} {
    append table [expr $expression]
  }
  set outputs {}
  dict for {output description} [dict get $model outputs] {
    if {[lindex $description 0] ne "state"} continue
    set function [string trim [dict get $model functions $output]]
    if {$function eq $state} {
      lappend outputs $output 0
    } elseif {$function eq $inverse} {
      lappend outputs $output 1
    } else {
      give_up "cell $name has the function '$function' on $output, which is neither $state nor $inverse"
    }
  }
  list [lindex $clocked 0] $used $table $outputs
}

# clock gate enables
proc gate_model {name model text} {
  set kind [liberty_value $text clock_gating_integrated_cell]
  if {[llength $kind] != 1 || ![string match latch_posedge* [lindex $kind 0]]} {
    give_up "cell $name is a clock gate of kind '[join $kind]', which the constant test does not model"
  }
  set enables {}
  set pins [regexp -all -indices -inline {\mpin\s*\(\s*"?(\w+)"?\s*\)} $text]
  for {set index 0} {$index < [llength $pins]} {incr index 2} {
    set begin [lindex $pins $index 1]
    set end [expr {$index + 2 < [llength $pins] ? [lindex $pins [expr {$index + 2}] 0] : [string length $text]}]
    set pin [string range $text {*}[lindex $pins [expr {$index + 1}]]]
    set body [string range $text $begin $end]
    if {[regexp {\mclock_gate_(enable|test)_pin\s*:\s*true\M} $body]} {
      lappend enables $pin
    }
  }
  if {[llength $enables] == 0} {
    give_up "cell $name names no enable pin"
  }
  return $enables
}

# clock port and clock gates in front of a clock pin
proc clock_feed {net} {
  if {[info exists ::feed_cache($net)]} {
    return $::feed_cache($net)
  }
  set ::feed_cache($net) {}
  if {![info exists ::driver($net)]} {
    return {}
  }
  lassign $::driver($net) inst pin
  if {$inst eq "-"} {
    return [set ::feed_cache($net) [list $pin {}]]
  }
  set description [dict get [model $inst] outputs $pin]
  set inputs {}
  set gates {}
  switch [lindex $description 0] {
    logic {
      foreach logic $::logic_of($inst) {
        lassign $logic output - key table nets
        if {$output ne $pin} continue
        set pattern [pattern ::held $nets]
        for {set index 0} {$index < [llength $nets]} {incr index} {
          if {[value_of ::held [lindex $nets $index]] eq "x" && [sensitive $key $table $pattern $index]} {
            lappend inputs [lindex $nets $index]
          }
        }
      }
    }
    clock {
      foreach from [lindex $description 1] {
        if {[info exists ::net_of($inst/$from)]} {
          lappend inputs $::net_of($inst/$from)
        }
      }
      set gates [list $inst]
    }
    default {
      return {}
    }
  }
  if {[llength $inputs] != 1} {
    return {}
  }
  set feed [clock_feed [lindex $inputs 0]]
  if {[llength $feed] == 0} {
    return {}
  }
  set ::feed_cache($net) [list [lindex $feed 0] [concat $gates [lindex $feed 1]]]
}

set stored_cells {}
foreach inst $instances {
  if {[dict get [model $inst] kind] in {register gate} && $cell_of($inst) ni $stored_cells} {
    lappend stored_cells $cell_of($inst)
  }
}
set cell_texts [liberty_cell_texts $::env(RESET_LIBS) $stored_cells]
foreach cell $stored_cells {
  if {![dict exists $cell_texts $cell]} {
    give_up "cell $cell is in no Liberty file of RESET_LIBS"
  }
  set model [dict get $model_of $cell]
  if {[dict get $model kind] eq "register"} {
    set stored($cell) [sequential_model $cell $model [dict get $cell_texts $cell]]
  } else {
    set enables_of($cell) [gate_model $cell $model [dict get $cell_texts $cell]]
  }
}
unset cell_texts

# Flops cleared asynchronously stay unknown, and so do those that sample on anything but one edge of a
# port clock.
set sequential {}
foreach register $registers {
  set inst [lindex $register 0]
  if {[info exists async_flop($inst)] || [llength $stored($cell_of($inst))] == 0} continue
  lassign $stored($cell_of($inst)) clock_pin used table outputs
  if {![info exists net_of($inst/$clock_pin)]} continue
  set feed [clock_feed $net_of($inst/$clock_pin)]
  if {[llength $feed] == 0} continue
  set nets {}
  foreach pin $used {
    if {![info exists net_of($inst/$pin)]} {
      give_up "input $inst/$pin is not connected"
    }
    lappend nets $net_of($inst/$pin)
  }
  set output_nets {}
  foreach {output invert} $outputs {
    if {[info exists net_of($inst/$output)]} {
      lappend output_nets $net_of($inst/$output) $invert
    }
  }
  lappend sequential [list $inst {*}$feed $nets $cell_of($inst)/next $table $output_nets]
}

proc gate_pulse {values_name gate} {
  upvar 1 $values_name values
  set result 0
  foreach pin $::enables_of($::cell_of($gate)) {
    set value [expr {[info exists ::net_of($gate/$pin)] ? [value_of values $::net_of($gate/$pin)] : "x"}]
    if {$value eq "1"} {
      return 1
    } elseif {$value eq "x"} {
      set result x
    }
  }
  return $result
}

# Every register starts unknown, the given nets keep their values, and at each edge of the root clock the
# registers behind it take their next state where their clock gates pass the edge. Registers of other
# clocks and port outputs stay unknown. Returns the register states known after the given edges.
proc settle {forced root edges} {
  array set state {}
  for {set edge 1} {$edge <= $edges} {incr edge} {
    array unset values
    array set values [array get ::held]
    set start {}
    foreach {net value} $forced {
      set values($net) $value
      if {[info exists ::loads($net)]} {
        lappend start {*}[lmap load $::loads($net) { lindex $load 0 }]
      }
    }
    foreach register $::sequential {
      lassign $register inst - - - - - outputs
      if {![info exists state($inst)]} continue
      foreach {output invert} $outputs {
        set values($output) [expr {$state($inst) ^ $invert}]
        if {[info exists ::loads($output)]} {
          lappend start {*}[lmap load $::loads($output) { lindex $load 0 }]
        }
      }
    }
    propagate values [lsort -unique $start] 1
    set next {}
    foreach register $::sequential {
      lassign $register inst register_root gates nets key table
      if {$register_root ne $root} continue
      set pulse 1
      foreach gate $gates {
        set gate_value [gate_pulse values $gate]
        if {$gate_value eq "0"} {
          set pulse 0
          break
        } elseif {$gate_value eq "x"} {
          set pulse x
        }
      }
      set data [evaluate $key $table [pattern values $nets]]
      set old [expr {[info exists state($inst)] ? $state($inst) : "x"}]
      set new [expr {$pulse eq "1" ? $data : ($pulse eq "0" || $data eq $old ? $old : "x")}]
      if {$new ne "x"} {
        lappend next $inst $new
      }
    }
    array unset state
    array set state $next
  }
  array get state
}

# reach
# A gate passes a source on only through inputs that its output is sensitive to in the functional mode.
proc reach {net {values_name ::held}} {
  set endpoints {}
  set seen($net) 1
  set queue [list $net]
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      if {![info exists ::loads($net)]} continue
      foreach load $::loads($net) {
        lassign $load inst pin
        if {$inst eq "-"} {
          lappend endpoints [list port - $pin]
          continue
        }
        set model [model $inst]
        set roles [dict get $model roles $pin]
        if {"logic" in $roles} {
          foreach logic $::logic_of($inst) {
            lassign $logic output out key table inputs used
            set index [lsearch -exact $used $pin]
            if {$index < 0 || $out eq "" || [info exists seen($out)]} continue
            if {[sensitive $key $table [pattern $values_name $inputs] $index]} {
              set seen($out) 1
              lappend next $out
            }
          }
        }
        if {"data" in $roles} {
          lappend endpoints [list [dict get $model kind] $inst $pin]
        } elseif {"async" in $roles} {
          lappend endpoints [list clear $inst $pin]
        } elseif {"clock" in $roles} {
          lappend endpoints [list clock $inst $pin]
        } elseif {"logic" ni $roles} {
          give_up "$inst/$pin ([dict get $model name]) has no function, clock, data or set/clear role"
        }
      }
    }
    set queue $next
  }
  return $endpoints
}

# the value held by a reset port when it asserts: the one that asserts every clear pin that it reaches
set port_sources {}
foreach name $reset_ports {
  set net $port_net($name)
  set clears [lmap endpoint [reach $net] { expr {[lindex $endpoint 0] eq "clear" ? $endpoint : [continue]} }]
  if {[llength $clears] == 0} {
    give_up "$name reaches no set or clear pin, so its asserted level is not known"
  }
  set asserted {}
  foreach value {0 1} {
    array unset values
    array set values [array get held]
    set values($net) $value
    propagate values [lsort -unique [lmap load $loads($net) { lindex $load 0 }]]
    set all 1
    foreach clear $clears {
      lassign $clear - inst pin
      if {[value_of values $net_of($inst/$pin)] ne [dict get [model $inst] async $pin level]} {
        set all 0
      }
    }
    if {$all} {
      lappend asserted $value
    }
  }
  if {[llength $asserted] != 1} {
    give_up "$name does not assert its [llength $clears] set or clear pins at one level"
  }
  lappend port_sources [list $name $net [lindex $asserted 0] -]
}
set sources [concat $port_sources [lsort -index 0 $sources]]

# what clears each flop
foreach source $port_sources {
  lassign $source name net
  foreach endpoint [reach $net] {
    if {[lindex $endpoint 0] eq "clear"} {
      lappend cleared_by([lindex $endpoint 1]) $name
    }
  }
}

# reset of each cleared flop and each source
foreach inst [array names async_flop] {
  set clearing [expr {[info exists cleared_by($inst)] ? [lsort -unique $cleared_by($inst)] : {}}]
  if {[llength $clearing] != 1} {
    set drivers [expr {[llength $clearing] ? [join $clearing " and "] : "no reset port"}]
    give_up "$inst/$async_flop($inst) is driven by $drivers, so its reset domain is not known"
  }
  set flop_reset($inst) [lindex $clearing 0]
}
foreach source $sources {
  lassign $source name - - flop
  set source_reset($name) [expr {$flop eq "-" ? $name : $flop_reset($flop)}]
}

# clock domains
# clock port, its reset port and the synchronizer that carries the reset
set clock_domains {
  clk_core {rst_core_n u_core_reset_sync}
  clk_host {rst_host_n u_host_reset_sync}
  clk_mac {rst_mac_n u_mac_reset_sync}
}
dict for {clock domain} $clock_domains {
  lassign $domain reset synchronizer
  set flops [lmap inst [lsort [array names async_flop]] {
    expr {[string match $synchronizer.* [base_name $inst]] ? $inst : [continue]}
  }]
  if {[llength $flops] == 0} {
    give_up "$netlist has no cleared flop in $synchronizer"
  }
  foreach inst $flops {
    set flop_clock [clock_of_pin $inst {}]
    if {$flop_clock ne $clock || $flop_reset($inst) ne $reset} {
      give_up "$inst is on $flop_clock and cleared by $flop_reset($inst), not on $clock and cleared by $reset"
    }
  }
  set reset_of_clock($clock) $reset
}

# register domains
# A register that two edges make constant with no source asserted is reset by none of them.
set resets_by_source [dict create]
foreach clock [dict keys $clock_domains] {
  set baseline [dict create {*}[settle {} $clock 2]]
  foreach source $sources {
    lassign $source name net asserted
    foreach {inst value} [settle [list $net $asserted] $clock 2] {
      if {[dict exists $baseline $inst]} continue
      dict incr resets_by_source $name
      if {![info exists reset_by($inst)] || $source_reset($name) ni $reset_by($inst)} {
        lappend reset_by($inst) $source_reset($name)
      }
    }
  }
}

# domain and how it was found
proc register_domain {inst clock} {
  if {[info exists ::flop_reset($inst)]} {
    return [list $::flop_reset($inst) "set or clear pin"]
  }
  set own [expr {[info exists ::reset_of_clock($clock)] ? $::reset_of_clock($clock) : ""}]
  if {[info exists ::reset_by($inst)]} {
    foreach reset [concat $own $::reset_ports] {
      if {$reset in $::reset_by($inst)} {
        return [list $reset [expr {[llength $::reset_by($inst)] > 1 ? "several resets" : "data input"}]]
      }
    }
  }
  list $own clock
}

proc data_pin {inst} {
  set model [model $inst]
  set data [lmap candidate [dict get $model inputs] {
    expr {"data" in [dict get $model roles $candidate] ? $candidate : [continue]}
  }]
  if {[llength $data] != 1} {
    give_up "register $inst has the data inputs [join $data {, }], which the check does not model"
  }
  return $data
}

# A register whose data input the source makes constant within the cycle, and whose outputs reach only
# data inputs of registers on its own clock.
proc first_stage {inst pin values_name} {
  upvar 1 $values_name values
  set data_net $::net_of($inst/$pin)
  if {[value_of values $data_net] eq "x" || [value_of ::held $data_net] ne "x"} {
    return 0
  }
  set clock [clock_of_pin $inst $pin]
  set reached {}
  dict for {output description} [dict get [model $inst] outputs] {
    if {[lindex $description 0] eq "state" && [info exists ::net_of($inst/$output)]} {
      lappend reached {*}[reach $::net_of($inst/$output)]
    }
  }
  if {[llength $reached] == 0} {
    return 0
  }
  foreach endpoint $reached {
    lassign $endpoint kind target target_pin
    if {$kind ne "register" || [clock_of_pin $target $target_pin] ne $clock} {
      return 0
    }
  }
  return 1
}

puts "reset_domains: $netlist, [llength $instances] cells, [llength $registers] registers,\
  [llength [array names async_flop]] asynchronously cleared flops"
puts "reset_domains: functional mode, scan_mode and scan_en held at 0"

set domain_counts [dict create]
foreach register $registers {
  set inst [lindex $register 0]
  lassign [register_domain $inst [clock_of_pin $inst {}]] domain how
  if {$domain eq ""} {
    set domain "no domain"
  }
  dict incr domain_counts $domain
  dict incr domain_counts "$domain/$how"
}
foreach domain [concat $reset_ports [list "no domain"]] {
  if {![dict exists $domain_counts $domain]} continue
  set ways {}
  foreach how {"set or clear pin" "data input" "several resets" clock} {
    if {[dict exists $domain_counts "$domain/$how"]} {
      lappend ways "[dict get $domain_counts "$domain/$how"] by $how"
    }
  }
  puts "reset_domains: domain $domain, [dict get $domain_counts $domain] registers ([join $ways {, }])"
}

# each source
set crossings 0
set crossing_lines 0
set reached_total 0
foreach source $sources {
  lassign $source name net asserted flop
  set reset $source_reset($name)
  array unset values
  array set values [array get held]
  set values($net) $asserted
  set start [expr {[info exists loads($net)] ? [lsort -unique [lmap load $loads($net) { lindex $load 0 }]] : {}}]
  propagate values $start 1

  set passed [dict create]
  set found [dict create]
  set own_registers 0
  set endpoints [reach $net]
  incr reached_total [llength $endpoints]
  foreach endpoint $endpoints {
    lassign $endpoint kind inst pin
    if {$kind eq "clear"} {
      dict incr passed "clear pins"
      continue
    }
    if {$kind eq "port"} {
      regsub {\[\d+\]$} $pin "" port
      dict incr found [list "port $port" "" bit ""]
      continue
    }
    if {$kind eq "register" && [data_pin $inst] ne $pin} {
      give_up "$inst/$pin is reached but is not the data input of the register"
    }
    if {![info exists net_of($inst/$pin)]} {
      give_up "$inst/$pin is reached but has no net"
    }
    set clock [clock_of_pin $inst $pin]
    set where [dict get {register "the data input of" gate "the enable of clock gate" macro "macro input" clock "the clock pin of"} $kind]
    if {$kind eq "macro" || $kind eq "gate"} {
      regsub {\[\d+\]$} $pin "" bus
      set what "$where [base_name $inst]/$bus"
    } elseif {$kind eq "clock"} {
      set what "$where [base_name $inst]/$pin"
    } else {
      set what "$where [base_name $inst]"
    }
    if {$kind eq "clock"} {
      dict incr found [list $what $clock pin ""]
      continue
    }
    if {$kind eq "register"} {
      set domain [lindex [register_domain $inst $clock] 0]
    } else {
      set domain [expr {[info exists reset_of_clock($clock)] ? $reset_of_clock($clock) : ""}]
    }
    if {$domain eq ""} {
      give_up "$name reaches $what, on $clock, which is in no reset domain"
    }
    if {$domain eq $reset} {
      if {$kind eq "register"} {
        incr own_registers
      } else {
        dict incr passed [dict get {gate "clock gate enables" macro "macro inputs"} $kind]
      }
      continue
    }
    if {$kind eq "register" && [first_stage $inst $pin values]} {
      dict incr passed "synchronizer first stages"
      continue
    }
    dict incr found [list $what $clock [expr {$kind eq "register" ? "bit" : "pin"}] $domain]
  }

  set source_text $name
  if {$flop ne "-"} {
    append source_text " (cleared by $reset, clock [clock_of_pin $flop {}])"
  }
  set resets [expr {[dict exists $resets_by_source $name] ? [dict get $resets_by_source $name] : 0}]
  set passed_text [join [lmap {what count} $passed { format "%d %s" $count $what }] ", "]
  puts "reset_domains: $source_text, reset $reset, asserted at $asserted, resets $resets registers within two\
    edges; [llength $endpoints] endpoints reached[expr {$passed_text eq "" ? "" : ", passed $passed_text"}]"
  puts "reset_domains: $name reaches $own_registers registers of its own domain in the cycle of the fall"
  foreach key [lsort [dict keys $found]] {
    lassign $key what clock unit domain
    set count [dict get $found $key]
    set amount "$count $unit[expr {$count == 1 ? "" : "s"}]"
    if {$clock eq ""} {
      puts "reset_domains  $name reaches $what, $amount"
    } elseif {$domain eq ""} {
      puts "reset_domains  $name reaches $what, $amount ($clock), which the rule does not cover"
    } else {
      puts "reset_domains  $name reaches $what, $amount ($clock), domain $domain"
    }
    incr crossings $count
    incr crossing_lines
  }
}

puts "reset_domains: [llength $sources] reset sources reach $reached_total endpoints; $crossings crossings at ports\
  or into other domains, in $crossing_lines lines"
if {$crossings} {
  puts "reset_domains: FAIL"
  exit 1
}
puts "reset_domains: PASS"
