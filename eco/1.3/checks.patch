--- a/scripts/exceptions_report.tcl
+++ b/scripts/exceptions_report.tcl
@@ -67,9 +67,9 @@
 state shift {set_max_delay 10000 -ignore_clock_latency -to [get_pins -of_objects $scan_flops -filter "name == D"]} {{scan * */D}}
 state shift {set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "name == D"]} {{scan * */D}}
 set port_gates {{gate clk_host u_host_port.u_rsp_out_gate.u_cell/ENA} {gate clk_mac u_mac_port.u_tx_out_gate.u_cell/ENA}}
-# In the 1.2 layout the inputs also end at C1 of eco12_cell_588, whose C2 scan_mode holds at 1, so that
-# C1 has no arc to the output in this mode.
-set input_ends [concat {{scan * */D}} $port_gates {{pin eco12_cell_588/C1}}]
+# In the 1.3 layout the inputs also end at Y of _61884_, a 1.1 gate whose loads the 1.3 edit moved, so that
+# its output drives nothing.
+set input_ends [concat {{scan * */D}} $port_gates {{pin _61884_/Y}}]
 state shift {set_max_delay 5000 -ignore_clock_latency -from [concat $host_inputs $mac_inputs]} $input_ends
 state shift {set_false_path -hold -from [concat $host_inputs $mac_inputs]} $input_ends
 state shift {set_max_delay 5000 -ignore_clock_latency -to [concat $host_outputs $mac_outputs]} {{port - host_*} {port - mac_*}}
