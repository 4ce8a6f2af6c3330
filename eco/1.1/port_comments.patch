--- a/rtl/fmc_host_port.sv
+++ b/rtl/fmc_host_port.sv
@@ -92,8 +92,9 @@
   logic         rsp_line_open;
   logic         rsp_keep;
 
-  // The core reset gates the registered readies directly. Its synchronizer clears as soon as rst_core_n
-  // falls, so from the next edge on nothing is taken but the data beat of a store whose header was.
+  // The core reset gates the registered readies directly. It reaches the port through two flops on clk,
+  // so the readies fall and rise only at an edge, two or three edges after rst_core_n. While it is low,
+  // nothing is taken but the data beat of a store whose header was.
   assign host_req_ready = req_ready && (core_rst_n || req_owed);
   assign host_snp_ready = snp_ready && core_rst_n;
 
--- a/rtl/fmc_mac_port.sv
+++ b/rtl/fmc_mac_port.sv
@@ -194,8 +194,9 @@
   assign mac_tx_tdata  = tx_out_data;
   assign mac_tx_tlast  = tx_out_last;
 
-  // The core reset gates the registered ready directly. Its synchronizer clears as soon as rst_core_n
-  // falls, so from the next edge on only the rest of a frame already begun is taken.
+  // The core reset gates the registered ready directly. It reaches the port through two flops on clk,
+  // so the ready falls and rises only at an edge, two or three edges after rst_core_n. While it is low,
+  // only the rest of a frame already begun is taken.
   assign mac_rx_tready    = rx_ready && (core_rst_n || rx_in_frame);
 
   // rx input register, which starts a frame only with room for the longest frame kept
