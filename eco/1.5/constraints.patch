--- a/constraints/marostica_fmc.shift.sdc
+++ b/constraints/marostica_fmc.shift.sdc
@@ -60,9 +60,7 @@
 # The tester holds these still while the chains shift, so a bounded delay is enough and hold has no
 # meaning. The inputs reach data inputs of the port registers and also the enables of the two output
 # clock gates (u_host_port.u_rsp_out_gate.u_cell/ENA, u_mac_port.u_tx_out_gate.u_cell/ENA), whose hold
-# does not matter either, since SE at 1 holds every gate open while the chains shift. In the release 1.3
-# layout the inputs also end at Y of _61884_, an AOI21 of the 1.1 layout whose loads the 1.3 edit moved to
-# new gates: its output drives nothing, so the timer ends those paths there.
+# does not matter either, since SE at 1 holds every gate open while the chains shift.
 set_max_delay 5000 -ignore_clock_latency -from [concat $host_inputs $mac_inputs]
 set_false_path -hold -from [concat $host_inputs $mac_inputs]
 set_max_delay 5000 -ignore_clock_latency -to [concat $host_outputs $mac_outputs]
