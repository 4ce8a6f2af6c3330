--- a/scripts/exceptions_report.tcl
+++ b/scripts/exceptions_report.tcl
@@ -21,9 +21,10 @@
 # one endpoint by its full name, for a pin that no class describes. An exception without an
 # entry, or an entry without an exception, is a miss, and so is an edited exception until its entry
 # follows.
+# the chains take in the flops by which the ports sample the core reset
 set reset_inputs {{flop clk_core u_core_reset_sync.stage*/RESETN} {flop clk_host u_host_reset_sync.stage*/RESETN}
-  {flop clk_mac u_mac_reset_sync.stage*/RESETN} {flop clk_host u_core_reset_host_sync.stage1/D}
-  {flop clk_mac u_core_reset_mac_sync.stage1/D}}
+  {flop clk_mac u_mac_reset_sync.stage*/RESETN} {scan clk_host u_core_reset_host_sync.stage1/D}
+  {scan clk_mac u_core_reset_mac_sync.stage1/D}}
 proc crossing {fifo side clock {rows 0}} {
   set far [dict get {wr rd rd wr} $side]
   set patterns [list "scan $clock u_$fifo.u_${side}_count_sync.stage1/D" \
@@ -67,9 +68,7 @@
 state shift {set_max_delay 10000 -ignore_clock_latency -to [get_pins -of_objects $scan_flops -filter "name == D"]} {{scan * */D}}
 state shift {set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "name == D"]} {{scan * */D}}
 set port_gates {{gate clk_host u_host_port.u_rsp_out_gate.u_cell/ENA} {gate clk_mac u_mac_port.u_tx_out_gate.u_cell/ENA}}
-# In the 1.3 layout the inputs also end at Y of _61884_, a 1.1 gate whose loads the 1.3 edit moved, so that
-# its output drives nothing.
-set input_ends [concat {{scan * */D}} $port_gates {{pin _61884_/Y}}]
+set input_ends [concat {{scan * */D}} $port_gates]
 state shift {set_max_delay 5000 -ignore_clock_latency -from [concat $host_inputs $mac_inputs]} $input_ends
 state shift {set_false_path -hold -from [concat $host_inputs $mac_inputs]} $input_ends
 state shift {set_max_delay 5000 -ignore_clock_latency -to [concat $host_outputs $mac_outputs]} {{port - host_*} {port - mac_*}}
