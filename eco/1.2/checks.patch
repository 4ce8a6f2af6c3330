--- a/scripts/reset_domains.tcl
+++ b/scripts/reset_domains.tcl
@@ -17,8 +17,16 @@
 # a domain other than the one of its reset is a crossing, and fails. The first stage of a synchronizer
 # is exempt: a register whose data input is constant with the source asserted, within the cycle, and
 # whose output reaches only data inputs of registers on its own clock. Registers of the source's own
-# domain pass and are only counted, since hazards within one domain are not judged here. A clock pin
-# that a source reaches fails as well, since the rule does not cover it.
+# domain pass and are counted, apart from those that another clock reads. A clock pin that a source
+# reaches fails as well, since the rule does not cover it.
+#
+# A register is read on another clock when its output reaches, through gates and no register, the data
+# input of a register or clock gate on another clock. A macro input that another clock samples or reads
+# out, as the write pins of a two-clock macro are, is judged itself. Such a register or macro input fails
+# when a source of its own domain reaches it within the cycle, since the source asserts at any time in the
+# cycle and the far side then takes a value of that cycle. A register that only feeds the write pins of
+# such a macro is not judged: it changes at its clock's edges, and the macro samples its pins at them. A
+# flop that the source's reset clears is exempt.
 #
 # Values are 0, 1 or unknown and follow each cell's Liberty function, whose output is constant when it
 # is the same for every value of its unknown inputs. Port outputs stay unknown as well: the far side
@@ -264,6 +272,7 @@
   set combinational {}
   set async [dict create]
   set sampling [dict create]
+  set launching [dict create]
   foreach arc_set [$lib_cell timing_arc_sets] {
     set from [[$arc_set from] name]
     set to [[$arc_set to] name]
@@ -278,6 +287,7 @@
       }
       {Reg Clk to Q} {
         dict set roles $from clock 1
+        dict set launching $from 1
         lappend clocked $to
       }
       {Reg Set/Clr} {
@@ -299,7 +309,7 @@
   }
 
   set model [dict create name $name inputs $inputs outputs {} kind logic roles {} async {} sampling $sampling \
-    functions $functions]
+    launching [dict keys $launching] functions $functions]
   foreach output $outputs {
     set text [dict get $functions $output]
     if {$text ne ""} {
@@ -1193,10 +1203,87 @@
   puts "reset_domains: domain $domain, [dict get $domain_counts $domain] registers ([join $ways {, }])"
 }
 
+# registers read on another clock
+# A macro input is read on the clock that samples it and on every clock that launches the macro's
+# outputs, so the write pins of a two-clock macro are read on its read clock.
+proc macro_clocks {inst pin} {
+  set clocks [split [clock_of_pin $inst $pin] ,]
+  foreach launch [dict get [model $inst] launching] {
+    if {[info exists ::net_of($inst/$launch)]} {
+      lappend clocks {*}[clocks_of_net $::net_of($inst/$launch)]
+    }
+  }
+  lsort -unique $clocks
+}
+
+proc readers {net} {
+  if {[info exists ::readers_of($net)]} {
+    return $::readers_of($net)
+  }
+  if {[info exists ::reading($net)]} {
+    give_up "net $net is on a combinational loop"
+  }
+  set ::reading($net) 1
+  set result {}
+  foreach load [expr {[info exists ::loads($net)] ? $::loads($net) : {}}] {
+    lassign $load inst pin
+    if {$inst eq "-"} continue
+    set model [model $inst]
+    set roles [dict get $model roles $pin]
+    if {"logic" in $roles} {
+      foreach logic $::logic_of($inst) {
+        lassign $logic output out key table inputs used
+        set index [lsearch -exact $used $pin]
+        if {$index < 0 || $out eq ""} continue
+        if {[sensitive $key $table [pattern ::held $inputs] $index]} {
+          lappend result {*}[readers $out]
+        }
+      }
+    }
+    if {"data" ni $roles} continue
+    set kind [dict get $model kind]
+    if {$kind eq "macro"} {
+      continue
+    } else {
+      lappend result [list $kind [clock_of_pin $inst $pin]]
+    }
+  }
+  set ::readers_of($net) [lsort -unique $result]
+}
+
+set read_kinds [dict create]
+foreach register $registers {
+  set inst [lindex $register 0]
+  set clock [clock_of_pin $inst {}]
+  set other {}
+  dict for {output description} [dict get [model $inst] outputs] {
+    if {[lindex $description 0] ne "state" || ![info exists net_of($inst/$output)]} continue
+    foreach reader [readers $net_of($inst/$output)] {
+      lassign $reader kind reader_clock
+      if {$reader_clock ne $clock} {
+        lappend other $reader_clock
+        dict set read_kinds $kind $inst 1
+      }
+    }
+  }
+  if {[llength $other]} {
+    set read_elsewhere($inst) [lsort -unique $other]
+  }
+}
+if {[array size read_elsewhere] == 0} {
+  give_up "no register is read on another clock, so the rule for such registers has nothing to judge"
+}
+set kind_counts [lmap {kind what} {register "register data inputs" gate "clock gate enables"} {
+  format "%d through %s" [expr {[dict exists $read_kinds $kind] ? [dict size [dict get $read_kinds $kind]] : 0}] $what
+}]
+puts "reset_domains: [array size read_elsewhere] registers are read on another clock, [join $kind_counts {, }]"
+
 # each source
 set crossings 0
 set crossing_lines 0
 set reached_total 0
+set hazards 0
+set hazard_lines 0
 foreach source $sources {
   lassign $source name net asserted flop
   set reset $source_reset($name)
@@ -1209,6 +1296,7 @@
   set passed [dict create]
   set found [dict create]
   set own_registers 0
+  set read_reached [dict create]
   set endpoints [reach $net]
   incr reached_total [llength $endpoints]
   foreach endpoint $endpoints {
@@ -1256,6 +1344,21 @@
       } else {
         dict incr passed [dict get {gate "clock gate enables" macro "macro inputs"} $kind]
       }
+
+      # A flop that the same reset clears is forced as the source asserts, whatever its data input does.
+      if {$kind eq "register" && [info exists read_elsewhere($inst)]
+          && !([info exists flop_reset($inst)] && $flop_reset($inst) eq $reset)} {
+        set register_name [base_name $inst]
+        set group [string range $register_name 0 [expr {[string last . $register_name] - 1}]]
+        dict lappend read_reached [list $group $clock [join $read_elsewhere($inst) ", "] bit] \
+          [string trimleft [string range $register_name [string length $group] end] .]
+      } elseif {$kind eq "macro"} {
+        set readers [lmap reader [macro_clocks $inst $pin] { expr {$reader ne $clock ? $reader : [continue]} }]
+        if {[llength $readers]} {
+          regsub {\[\d+\]$} $pin "" bus
+          dict lappend read_reached [list [base_name $inst] $clock [join $readers ", "] pin] $bus
+        }
+      }
       continue
     }
     if {$kind eq "register" && [first_stage $inst $pin values]} {
@@ -1274,6 +1377,24 @@
   puts "reset_domains: $source_text, reset $reset, asserted at $asserted, resets $resets registers within two\
     edges; [llength $endpoints] endpoints reached[expr {$passed_text eq "" ? "" : ", passed $passed_text"}]"
   puts "reset_domains: $name reaches $own_registers registers of its own domain in the cycle of the fall"
+  set read_count 0
+  foreach key [lsort [dict keys $read_reached]] {
+    lassign $key group clock readers unit
+    set names {}
+    foreach item [lsort [dict get $read_reached $key]] {
+      dict incr names $item
+    }
+    set count [llength [dict get $read_reached $key]]
+    set listed [join [lmap {item bits} $names { format "%s (%d)" $item $bits }] ", "]
+    puts "reset_domains  $name reaches [expr {$group eq "" ? "the top" : $group}] on $clock, $count\
+      $unit[expr {$count == 1 ? "" : "s"}] read on $readers: $listed"
+    incr read_count $count
+    incr hazard_lines
+  }
+  incr hazards $read_count
+  if {$read_count == 0} {
+    puts "reset_domains: $name reaches nothing read on another clock in the cycle of the fall"
+  }
   foreach key [lsort [dict keys $found]] {
     lassign $key what clock unit domain
     set count [dict get $found $key]
@@ -1292,7 +1413,9 @@
 
 puts "reset_domains: [llength $sources] reset sources reach $reached_total endpoints; $crossings crossings at ports\
   or into other domains, in $crossing_lines lines"
-if {$crossings} {
+puts "reset_domains: $hazards register bits and macro pins read on another clock are reached within the cycle, in\
+  $hazard_lines lines"
+if {$crossings || $hazards} {
   puts "reset_domains: FAIL"
   exit 1
 }
--- a/scripts/scripts.mk
+++ b/scripts/scripts.mk
@@ -306,8 +306,9 @@
 # reset domains
 # Sign-off leaves reset-domain crossings unjudged, so this check gives every register of the synthesized
 # netlist a reset domain and fails where a reset input or an asynchronously cleared flop reaches another
-# domain or a port within the cycle, in the functional mode. The netlist is never a prerequisite: a
-# check must not start synthesis.
+# domain or a port within the cycle, in the functional mode, or reaches a register or two-clock macro pin
+# of its own domain that another clock reads. The netlist is never a prerequisite: a check must not
+# start synthesis.
 RESET_NETLIST ?= $(SYNTH_NETLIST)
 RESET_DIR ?= $(CHECK_DIR)/reset_domains
 RESET_LOG = $(RESET_DIR)/$(subst /,_,$(basename $(RESET_NETLIST))).log
--- a/scripts/exceptions_report.tcl
+++ b/scripts/exceptions_report.tcl
@@ -17,7 +17,8 @@
 # the endpoints that its comment names, as patterns on the class "kind tree instance/pin". The kind is
 # scan, flop, latch, gate, macro or port, and the tree is the functional clock at the clock pin. The
 # instance loses its indices and the synthesis suffix, so u_req_fifo.u_wr_count_sync.stage1[3]$_SDFF_PP0_/D
-# reads u_req_fifo.u_wr_count_sync.stage1/D, and a port reads "port - name". An exception without an
+# reads u_req_fifo.u_wr_count_sync.stage1/D, and a port reads "port - name". A pattern "pin NAME" names
+# one endpoint by its full name, for a pin that no class describes. An exception without an
 # entry, or an entry without an exception, is a miss, and so is an edited exception until its entry
 # follows.
 set reset_inputs {{flop clk_core u_core_reset_sync.stage*/RESETN} {flop clk_host u_host_reset_sync.stage*/RESETN}
@@ -66,8 +67,11 @@
 state shift {set_max_delay 10000 -ignore_clock_latency -to [get_pins -of_objects $scan_flops -filter "name == D"]} {{scan * */D}}
 state shift {set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "name == D"]} {{scan * */D}}
 set port_gates {{gate clk_host u_host_port.u_rsp_out_gate.u_cell/ENA} {gate clk_mac u_mac_port.u_tx_out_gate.u_cell/ENA}}
-state shift {set_max_delay 5000 -ignore_clock_latency -from [concat $host_inputs $mac_inputs]} [concat {{scan * */D}} $port_gates]
-state shift {set_false_path -hold -from [concat $host_inputs $mac_inputs]} [concat {{scan * */D}} $port_gates]
+# In the 1.2 layout the inputs also end at C1 of eco12_cell_588, whose C2 scan_mode holds at 1, so that
+# C1 has no arc to the output in this mode.
+set input_ends [concat {{scan * */D}} $port_gates {{pin eco12_cell_588/C1}}]
+state shift {set_max_delay 5000 -ignore_clock_latency -from [concat $host_inputs $mac_inputs]} $input_ends
+state shift {set_false_path -hold -from [concat $host_inputs $mac_inputs]} $input_ends
 state shift {set_max_delay 5000 -ignore_clock_latency -to [concat $host_outputs $mac_outputs]} {{port - host_*} {port - mac_*}}
 state shift {set_false_path -hold -to [concat $host_outputs $mac_outputs]} {{port - host_*} {port - mac_*}}
 
@@ -272,7 +276,7 @@
     dict incr classes $class
     set inside 0
     foreach pattern $allowed {
-      if {[string match $pattern $class]} {
+      if {[string match $pattern $class] || [string match $pattern [list pin $name]]} {
         set inside 1
         break
       }
