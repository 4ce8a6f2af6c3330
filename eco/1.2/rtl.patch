--- a/rtl/fmc_async_fifo.sv
+++ b/rtl/fmc_async_fifo.sv
@@ -42,6 +42,7 @@
     return result;
   endfunction
 
+  logic                  wr_reset;
   logic [1:0]            wr_state;
   logic [1:0]            wr_state_next;
   logic [1:0]            rd_state_seen;
@@ -62,6 +63,7 @@
   logic [6:0]            wr_count_next;
   logic [SIDE_WIDTH-1:0] side_rows [64];
 
+  logic                  rd_reset;
   logic [1:0]            rd_state;
   logic [1:0]            rd_state_next;
   logic [1:0]            wr_state_seen;
@@ -89,14 +91,21 @@
     .q     (rd_state_seen)
   );
 
+  // The end's own reset reaches its handshake and pointers through one flop. The synchronized reset is
+  // asserted at any time in the cycle, and the state and Gray count that the far end reads must not take
+  // it within the cycle.
+  always_ff @(posedge wr_clk) begin
+    wr_reset <= !wr_rst_n;
+  end
+
   // state bit 0 is set in FLUSH and CLEARED, bit 1 in CLEARED and WAIT
-  assign wr_run      = (wr_state == RUN) && wr_rst_n && !rd_state_seen[0];
+  assign wr_run      = (wr_state == RUN) && !wr_reset && !rd_state_seen[0];
   assign wr_flushing = !wr_run;
 
   // reset walks the state one Gray step a cycle so the far end never sees two bits move
   always_comb begin
     wr_state_next = wr_state;
-    if (!wr_rst_n) begin
+    if (wr_reset) begin
       wr_state_next = {wr_state[1] | wr_state[0], 1'b1};
     end else begin
       case (wr_state)
@@ -209,13 +218,18 @@
     .q     (wr_state_seen)
   );
 
-  assign rd_run      = (rd_state == RUN) && rd_rst_n && !wr_state_seen[0];
+  // registered own reset, as at the write end
+  always_ff @(posedge rd_clk) begin
+    rd_reset <= !rd_rst_n;
+  end
+
+  assign rd_run      = (rd_state == RUN) && !rd_reset && !wr_state_seen[0];
   assign rd_flushing = !rd_run;
 
   // a flush waits for the consumer to finish the transfer it has started
   always_comb begin
     rd_state_next = rd_state;
-    if (!rd_rst_n) begin
+    if (rd_reset) begin
       rd_state_next = {rd_state[1] | rd_state[0], 1'b1};
     end else begin
       case (rd_state)
@@ -266,11 +280,11 @@
   // rd_end comes with the data of a transfer's last beat, the cycle after its rd_en
   assign rd_ending     = rd_valid && rd_end;
   assign rd_continuing = rd_in_transfer && !rd_ending;
-  assign rd_fire       = rd_en && rd_rst_n && (rd_continuing || rd_run);
+  assign rd_fire       = rd_en && !rd_reset && (rd_continuing || rd_run);
   assign rd_start      = rd_fire && !rd_continuing;
   assign rd_beats_next = rd_beats + 7'd1;
   assign rd_avail      = rd_run && (wr_published != rd_started);
-  assign rd_clear      = rd_state[1] || ((rd_state == FLUSH) && (!rd_rst_n || !rd_in_transfer));
+  assign rd_clear      = rd_state[1] || ((rd_state == FLUSH) && (rd_reset || !rd_in_transfer));
 
   always_ff @(posedge rd_clk) begin
     if (rd_clear) begin
@@ -280,7 +294,7 @@
       rd_in_transfer <= 1'b0;
       rd_valid       <= 1'b0;
     end else begin
-      rd_in_transfer <= rd_rst_n && (rd_start || rd_continuing);
+      rd_in_transfer <= !rd_reset && (rd_start || rd_continuing);
       rd_valid       <= rd_fire;
       if (rd_fire) begin
         rd_beats      <= rd_beats_next;
--- a/rtl/fmc_host_port.sv
+++ b/rtl/fmc_host_port.sv
@@ -112,7 +112,9 @@
       req_owed  <= 1'b0;
       req_held  <= 1'b0;
     end else begin
-      req_ready <= req_owed_next || (req_wr_run && (req_take ? req_fits_taken : req_fits_idle));
+      // The ready is not set in a cycle in which the port sees the core reset. The FIFO end then takes the
+      // reset one edge later, so a one-cycle core reset would otherwise reopen the port on a stopped end.
+      req_ready <= req_owed_next || (core_rst_n && req_wr_run && (req_take ? req_fits_taken : req_fits_idle));
       req_owed  <= req_owed_next;
       req_held  <= req_take;
     end
@@ -157,7 +159,7 @@
       snp_held  <= 1'b0;
       snp_count <= '0;
     end else begin
-      snp_ready <= snp_wr_run && (snp_take ? snp_fits_taken : snp_fits_idle);
+      snp_ready <= core_rst_n && snp_wr_run && (snp_take ? snp_fits_taken : snp_fits_idle);
       snp_held  <= snp_take;
       if (snp_wr_flushing) begin
         snp_count <= '0;
--- a/rtl/fmc_mac_port.sv
+++ b/rtl/fmc_mac_port.sv
@@ -211,7 +211,8 @@
       rx_in_frame <= 1'b0;
       rx_held     <= 1'b0;
     end else begin
-      rx_ready    <= rx_in_frame_next || (rx_wr_run && (rx_take ? rx_fits_taken : rx_fits_idle));
+      // not set while the port sees the core reset, as at the host port
+      rx_ready    <= rx_in_frame_next || (core_rst_n && rx_wr_run && (rx_take ? rx_fits_taken : rx_fits_idle));
       rx_in_frame <= rx_in_frame_next;
       rx_held     <= rx_take;
     end
--- a/rtl/marostica_fmc.sv
+++ b/rtl/marostica_fmc.sv
@@ -50,6 +50,8 @@
   logic mac_rst_n;
   logic core_rst_host_n;
   logic core_rst_mac_n;
+  logic host_port_fifo_rst_n;
+  logic mac_port_fifo_rst_n;
 
   // request FIFO
   logic         req_wr_run;
@@ -286,6 +288,12 @@
     .rst_edge_n  (core_rst_mac_n)
   );
 
+  // The FIFO write ends at the ports also flush on the core reset as the ports see it. Left to the flush
+  // handshake alone, a port could reopen after a short core reset before its end had seen the core end
+  // flush, and a transfer taken then would be dropped.
+  assign host_port_fifo_rst_n = host_rst_n & core_rst_host_n;
+  assign mac_port_fifo_rst_n  = mac_rst_n & core_rst_mac_n;
+
   // host side
   fmc_host_port u_host_port (
     .clk             (host_clk),
@@ -328,7 +336,7 @@
     .SIDE_WIDTH (1)
   ) u_req_fifo (
     .wr_clk      (host_clk),
-    .wr_rst_n    (host_rst_n),
+    .wr_rst_n    (host_port_fifo_rst_n),
     .wr_run      (req_wr_run),
     .wr_flushing (),
     .wr_free     (req_wr_free),
@@ -352,7 +360,7 @@
     .SIDE_WIDTH (1)
   ) u_snp_fifo (
     .wr_clk      (host_clk),
-    .wr_rst_n    (host_rst_n),
+    .wr_rst_n    (host_port_fifo_rst_n),
     .wr_run      (snp_wr_run),
     .wr_flushing (snp_wr_flushing),
     .wr_free     (snp_wr_free),
@@ -425,7 +433,7 @@
     .SIDE_WIDTH (2)
   ) u_rx_fifo (
     .wr_clk      (mac_clk),
-    .wr_rst_n    (mac_rst_n),
+    .wr_rst_n    (mac_port_fifo_rst_n),
     .wr_run      (rx_wr_run),
     .wr_flushing (),
     .wr_free     (rx_wr_free),
