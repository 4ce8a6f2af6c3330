--- a/constraints/marostica_fmc.func.sdc
+++ b/constraints/marostica_fmc.func.sdc
@@ -52,21 +52,14 @@
 set_output_delay {*}$mac_clock -min -25 $mac_outputs
 
 # reset inputs
-# Each reset is asserted asynchronously and released through its own synchronizer, so its input only
-# needs a bounded delay to the synchronizer and no hold check.
+# Each reset input is asynchronous, so it needs only a bounded delay and no hold check. The three reach
+# the clear pins of the domain synchronizers (u_core_reset_sync, u_host_reset_sync, u_mac_reset_sync),
+# and rst_core_n also reaches the data input of the first stage of u_core_reset_host_sync and
+# u_core_reset_mac_sync, which sample it on the port clocks like any other asynchronous input. The clear
+# arcs stay untimed, as by default, because the domain synchronizers drive only synchronous resets.
 set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n rst_mac_n}]
 set_false_path -hold -from [get_ports {rst_core_n rst_host_n rst_mac_n}]
 
-# rst_core_n also clears one synchronizer at the host port and one at the MAC port, whose outputs gate
-# the ports' ready at once. The timer skips asynchronous clear arcs by default, so they are turned on
-# here and that path is bounded to one cycle of each port's clock. The three domain synchronizers keep
-# their clear arcs untimed, because their outputs reach only synchronous resets and are held for two
-# edges after release.
-set sta_preset_clear_arcs_enabled 1
-set_disable_timing -from RESETN -to QN [get_cells -filter "ref_name =~ DFF*" {u_core_reset_sync.stage* u_host_reset_sync.stage* u_mac_reset_sync.stage*}]
-set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n] -through [get_pins {u_core_reset_host_sync.stage2*/QN}]
-set_max_delay 1241 -ignore_clock_latency -from [get_ports rst_core_n] -through [get_pins {u_core_reset_mac_sync.stage2*/QN}]
-
 # scan chains
 # The chains are idle in functional mode, where every flop takes its data input, so the scan inputs
 # need only a bounded delay. This also bounds the hops where a chain passes through a lockup latch from
--- a/constraints/marostica_fmc.shift.sdc
+++ b/constraints/marostica_fmc.shift.sdc
@@ -42,8 +42,9 @@
 set_output_delay {*}$scan_clock -min 0 [get_ports {scan_out[*]}]
 
 # reset inputs
-# The synchronized resets are held inactive in this mode, and the raw inputs still only need a bounded
-# delay to their synchronizers and no hold check.
+# The synchronized resets are held inactive in this mode. The raw inputs still need only a bounded delay
+# and no hold check to the clear pins of the domain synchronizers and, for rst_core_n, to the data input
+# of the first stage of u_core_reset_host_sync and u_core_reset_mac_sync.
 set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n rst_mac_n}]
 set_false_path -hold -from [get_ports {rst_core_n rst_host_n rst_mac_n}]
 
@@ -56,8 +57,10 @@
 set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "name == D"]
 
 # functional ports
-# The tester holds these still while the chains shift, and they reach only data inputs, so a bounded
-# delay is enough and hold has no meaning.
+# The tester holds these still while the chains shift, so a bounded delay is enough and hold has no
+# meaning. The inputs reach data inputs of the port registers and also the enables of the two output
+# clock gates (u_host_port.u_rsp_out_gate.u_cell/ENA, u_mac_port.u_tx_out_gate.u_cell/ENA), whose hold
+# does not matter either, since SE at 1 holds every gate open while the chains shift.
 set_max_delay 5000 -ignore_clock_latency -from [concat $host_inputs $mac_inputs]
 set_false_path -hold -from [concat $host_inputs $mac_inputs]
 set_max_delay 5000 -ignore_clock_latency -to [concat $host_outputs $mac_outputs]
