diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -5,6 +5,7 @@
   "rtl/fmc_clock_gate.sv",
   "rtl/fmc_clock_mux.sv",
   "rtl/fmc_reset_sync.sv",
+  "rtl/fmc_reset_edge_sync.sv",
   "rtl/fmc_sync.sv",
   "rtl/fmc_sram_64x64.sv",
   "rtl/fmc_sram_128x64.sv",
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -2,6 +2,7 @@
 rtl/fmc_clock_gate.sv
 rtl/fmc_clock_mux.sv
 rtl/fmc_reset_sync.sv
+rtl/fmc_reset_edge_sync.sv
 rtl/fmc_sync.sv
 rtl/fmc_sram_64x64.sv
 rtl/fmc_sram_128x64.sv
diff -ruN a/rtl/fmc_reset_edge_sync.sv b/rtl/fmc_reset_edge_sync.sv
--- a/rtl/fmc_reset_edge_sync.sv
+++ b/rtl/fmc_reset_edge_sync.sv
@@ -0,0 +1,28 @@
+module fmc_reset_edge_sync (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic rst_async_n,
+  input  logic scan_mode,
+  output logic rst_edge_n
+);
+
+  logic stage1;
+  logic stage2;
+
+  // A far domain's reset, seen at this clock's edges both when it is asserted and when it is released:
+  // two plain flops sample the reset input as data, so that whatever the output reaches changes only at
+  // an edge of clk, two or three edges after the input. The local reset rst_n holds the output asserted,
+  // since a port in its own reset takes nothing either way.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stage1 <= 1'b0;
+      stage2 <= 1'b0;
+    end else begin
+      stage1 <= rst_async_n;
+      stage2 <= stage1;
+    end
+  end
+
+  assign rst_edge_n = stage2 | scan_mode;
+
+endmodule
diff -ruN a/rtl/marostica_fmc.sv b/rtl/marostica_fmc.sv
--- a/rtl/marostica_fmc.sv
+++ b/rtl/marostica_fmc.sv
@@ -268,19 +268,22 @@
     .rst_n       (mac_rst_n)
   );
 
-  // core reset at the host and MAC ports
-  fmc_reset_sync u_core_reset_host_sync (
+  // core reset at the host and MAC ports, asserted and released at the port's own clock edges, so that
+  // the ports' outputs and registers change with it only at those edges
+  fmc_reset_edge_sync u_core_reset_host_sync (
     .clk         (host_clk),
+    .rst_n       (host_rst_n),
     .rst_async_n (rst_core_n),
     .scan_mode   (scan_mode),
-    .rst_n       (core_rst_host_n)
+    .rst_edge_n  (core_rst_host_n)
   );
 
-  fmc_reset_sync u_core_reset_mac_sync (
+  fmc_reset_edge_sync u_core_reset_mac_sync (
     .clk         (mac_clk),
+    .rst_n       (mac_rst_n),
     .rst_async_n (rst_core_n),
     .scan_mode   (scan_mode),
-    .rst_n       (core_rst_mac_n)
+    .rst_edge_n  (core_rst_mac_n)
   );
 
   // host side
