--- a/rtl/fmc_eth.sv
+++ b/rtl/fmc_eth.sv
@@ -85,6 +85,7 @@
   logic [15:0] apply_tick_period;
   logic [7:0]  apply_timeout;
   logic        apply_enable;
+  logic        apply_restart_ack;
   logic        count_stale;
   logic        count_bad;
 
@@ -105,6 +106,7 @@
     .apply_tick_period (apply_tick_period),
     .apply_timeout     (apply_timeout),
     .apply_enable      (apply_enable),
+    .apply_restart_ack (apply_restart_ack),
     .count_stale       (count_stale),
     .count_bad         (count_bad),
     .reply_taken       (reply_taken),
@@ -211,6 +213,7 @@
     .apply_tick_period    (apply_tick_period),
     .apply_timeout        (apply_timeout),
     .apply_enable         (apply_enable),
+    .apply_restart_ack    (apply_restart_ack),
     .count_stale          (count_stale),
     .count_bad            (count_bad)
   );
--- a/rtl/fmc_eth_config.sv
+++ b/rtl/fmc_eth_config.sv
@@ -11,6 +11,7 @@
   input  logic [15:0] apply_tick_period,
   input  logic [7:0]  apply_timeout,
   input  logic        apply_enable,
+  input  logic        apply_restart_ack,
 
   input  logic        count_stale,
   input  logic        count_bad,
@@ -107,13 +108,15 @@
     end
   end
 
-  // The first frame after a core reset may have been sent before the server knew of it, with a session
-  // whose answers are still on their way, so the slice stays out of service until a frame moves it to
-  // another session.
+  // Any frame that reaches the slice after a core reset, whatever its session, may have been sent before
+  // the server knew of the reset, while answers to requests from before it are on their way. The server
+  // sets the restart acknowledge bit only in the frame that answers a reply with the restarted flag, with
+  // a session that no frame before it carried, so the slice stays out of service until it applies such a
+  // frame.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       restarted <= 1'b1;
-    end else if (apply_accept && session_valid && apply_session != session) begin
+    end else if (apply_accept && apply_restart_ack) begin
       restarted <= 1'b0;
     end
   end
--- a/rtl/fmc_eth_parser.sv
+++ b/rtl/fmc_eth_parser.sv
@@ -58,6 +58,7 @@
   output logic [15:0]  apply_tick_period,
   output logic [7:0]   apply_timeout,
   output logic         apply_enable,
+  output logic         apply_restart_ack,
 
   output logic         count_stale,
   output logic         count_bad
@@ -458,6 +459,7 @@
   assign apply_tick_period = {row_byte[14], row_byte[15]};
   assign apply_timeout = row_high[7:0];
   assign apply_enable = row_high[8];
+  assign apply_restart_ack = row_high[9];
 
   // fill notices
   assign fill_room = fill_count != 3'(NOTICE_DEPTH);
