--- a/tests/core_tb.sv
+++ b/tests/core_tb.sv
@@ -170,6 +170,7 @@
   logic [127:0] read_requests [$];
   int unsigned read_frames = 0;
   int unsigned reply_frames = 0;
+  logic [7:0] reply_flags = '0;
 
   assign tx_wr_run = 1'b1;
   assign tx_wr_flushing = 1'b0;
@@ -186,6 +187,7 @@
           read_requests.push_back(tx_beats[1]);
         end else if (tx_beats[0][8 * 14 +: 8] == 8'd6) begin
           reply_frames++;
+          reply_flags = tx_beats[1][8 * 15 +: 8];
         end else begin
           miss($sformatf("unexpected tx frame kind %0d", tx_beats[0][8 * 14 +: 8]));
         end
@@ -252,7 +254,7 @@
     end
   endtask
 
-  task automatic configure(input logic [15:0] session);
+  task automatic configure(input logic [15:0] session, input bit acknowledge);
     logic [127:0] beat;
     rx_staged.push_back({1'b0, frame_head(8'd5)});
     beat = '0;
@@ -271,10 +273,25 @@
     rx_staged.push_back({1'b0, beat});
     beat = '0;
     beat[7:0] = 8'hff;
-    beat[15:8] = 8'h01;
+    beat[15:8] = {6'b0, acknowledge, 1'b1};
     rx_staged.push_back({1'b1, beat});
   endtask
 
+  // flags: bit 0 restarted, bit 1 active
+  task automatic expect_reply(input int unsigned count, input logic [7:0] flags, input string what);
+    repeat (200) begin
+      @(negedge core_clk);
+      if (reply_frames == count) begin
+        break;
+      end
+    end
+    repeat (2) @(negedge core_clk);
+    if (reply_frames != count || reply_flags != flags || cfg_active != flags[1]) begin
+      miss($sformatf("%s: reply frames %0d, flags %0d, active %b; expected %0d replies with flags %0d", what, reply_frames,
+             reply_flags, cfg_active, count, flags));
+    end
+  endtask
+
   // loads staged together leave the FIFO from the same edge on
   task automatic send_loads(input int unsigned first_tag, input logic [LINE_BITS-1:0] lines [$]);
     @(negedge core_clk);
@@ -462,28 +479,14 @@
     repeat (4) @(negedge core_clk);
     core_rst_n = 1'b1;
 
-    // tag sweep, then the session of the first frame and the one that ends the restart
+    // tag sweep, then the restart, which a new session alone does not end
     repeat (150) @(negedge core_clk);
-    configure(~SESSION);
-    repeat (200) begin
-      @(negedge core_clk);
-      if (reply_frames != 0) begin
-        break;
-      end
-    end
-    if (cfg_active || reply_frames != 1) begin
-      miss($sformatf("slice active after the first configuration frame (reply frames %0d)", reply_frames));
-    end
-    configure(SESSION);
-    repeat (200) begin
-      @(negedge core_clk);
-      if (cfg_active && reply_frames == 2) begin
-        break;
-      end
-    end
-    if (!cfg_active || reply_frames != 2) begin
-      miss($sformatf("slice not active after the second configuration frame (reply frames %0d)", reply_frames));
-    end
+    configure(~SESSION, 1'b0);
+    expect_reply(1, 8'h01, "first configuration frame");
+    configure(SESSION ^ 16'h0ff0, 1'b0);
+    expect_reply(2, 8'h01, "new session without restart acknowledge");
+    configure(SESSION, 1'b1);
+    expect_reply(3, 8'h02, "restart acknowledge");
     repeat (10) @(negedge core_clk);
 
     // two back-to-back misses to one line
