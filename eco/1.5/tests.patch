--- a/tests/core_tb.sv
+++ b/tests/core_tb.sv
@@ -252,12 +252,12 @@
     end
   endtask
 
-  task automatic configure();
+  task automatic configure(input logic [15:0] session);
     logic [127:0] beat;
     rx_staged.push_back({1'b0, frame_head(8'd5)});
     beat = '0;
-    beat[7:0] = SESSION[15:8];
-    beat[15:8] = SESSION[7:0];
+    beat[7:0] = session[15:8];
+    beat[15:8] = session[7:0];
     rx_staged.push_back({1'b0, beat});
     beat = '0;
     for (int i = 0; i < 6; i++) begin
@@ -462,17 +462,27 @@
     repeat (4) @(negedge core_clk);
     core_rst_n = 1'b1;
 
-    // tag sweep, then a session
+    // tag sweep, then the session of the first frame and the one that ends the restart
     repeat (150) @(negedge core_clk);
-    configure();
+    configure(~SESSION);
     repeat (200) begin
       @(negedge core_clk);
-      if (cfg_active && reply_frames != 0) begin
+      if (reply_frames != 0) begin
         break;
       end
     end
-    if (!cfg_active || reply_frames != 1) begin
-      miss($sformatf("slice not active after the configuration frame (reply frames %0d)", reply_frames));
+    if (cfg_active || reply_frames != 1) begin
+      miss($sformatf("slice active after the first configuration frame (reply frames %0d)", reply_frames));
+    end
+    configure(SESSION);
+    repeat (200) begin
+      @(negedge core_clk);
+      if (cfg_active && reply_frames == 2) begin
+        break;
+      end
+    end
+    if (!cfg_active || reply_frames != 2) begin
+      miss($sformatf("slice not active after the second configuration frame (reply frames %0d)", reply_frames));
     end
     repeat (10) @(negedge core_clk);
 
--- a/tests/host_port_tb.sv
+++ b/tests/host_port_tb.sv
@@ -214,7 +214,6 @@
     .req_wr_data     (req_wr_data),
     .req_wr_end      (req_wr_end),
     .snp_wr_run      (snp_wr_run),
-    .snp_wr_flushing (snp_wr_flushing),
     .snp_wr_free     (snp_wr_free),
     .snp_wr_en       (snp_wr_en),
     .snp_wr_data     (snp_wr_data),
@@ -332,7 +331,6 @@
   typedef struct {
     int unsigned id;
     logic [1:0]  opcode;
-    logic [7:0]  stamp;
     int unsigned flushes;
     bit          dropped;
     int          guard;
@@ -340,11 +338,12 @@
 
   request_t    sent_requests [$];
   int unsigned sent_snoops [$];
+  logic [7:0]  sent_snoop_stamps [$];
   int unsigned sent_snoop_flushes [$];
   bit          sent_snoop_dropped [$];
   int          sent_snoop_guard [$];
   int unsigned next_id = 1;
-  int unsigned snoop_model = 0;
+  int unsigned request_model = 0;
   int unsigned request_percent = 60;
   int unsigned snoop_percent = 20;
   bit          hold_data_beat = 1'b0;
@@ -384,7 +383,11 @@
     bit dropped;
     int guard;
     request_t entry;
+    logic [7:0] snoop_stamp;
+    logic [127:0] snoop_beat;
     req_taken = host_req_valid && host_req_ready;
+    // headers taken before this edge, and one offered at it
+    snoop_stamp = 8'(request_model + 32'(host_req_valid && !data_beat_due));
     snp_taken = host_snp_valid && host_snp_ready;
     blocked = port_closed();
     dropped = in_fall();
@@ -394,7 +397,7 @@
       host_snp_valid <= 1'b0;
       data_beat_due = 1'b0;
       dropped_store_due = 1'b0;
-      snoop_model = 0;
+      request_model = 0;
     end else begin
       if (req_taken) begin
         if (data_beat_due && host_req_data == store_data(pending_store_id)) begin
@@ -414,11 +417,11 @@
           end
           entry.id = host_req_data[63:32];
           entry.opcode = host_req_data[9:8];
-          entry.stamp = 8'(snoop_model);
           entry.flushes = flushes_earlier[1];
           entry.dropped = dropped;
           entry.guard = guard;
           sent_requests.push_back(entry);
+          request_model++;
           if (dropped && fall_index() < 2) begin
             requests_in_fall[fall_index()]++;
           end
@@ -440,6 +443,7 @@
           headers_in_core_reset++;
         end
         sent_snoops.push_back(host_snp_data[63:32]);
+        sent_snoop_stamps.push_back(snoop_stamp);
         sent_snoop_flushes.push_back(flushes_earlier[1]);
         sent_snoop_dropped.push_back(dropped);
         sent_snoop_guard.push_back(guard);
@@ -451,10 +455,8 @@
         end
         host_snp_valid <= 1'b0;
       end
-      if (snp_wr_flushing) begin
-        snoop_model = 0;
-      end else begin
-        snoop_model = snoop_model + 32'(snp_taken);
+      if (req_wr_flushing) begin
+        request_model = 0;
       end
 
       // a beat, once offered, stays until it is taken
@@ -478,7 +480,9 @@
       end
       if ((!host_snp_valid || snp_taken) && (offer_snoop || (!link_quiet && ($urandom_range(99) < snoop_percent)))) begin
         host_snp_valid <= 1'b1;
-        host_snp_data  <= header(next_id, 2'd0);
+        snoop_beat = header(next_id, 2'd0);
+        snoop_beat[127:120] = 8'($urandom);
+        host_snp_data  <= snoop_beat;
         next_id++;
         if (offer_snoop) begin
           offer_snoop = 1'b0;
@@ -555,14 +559,10 @@
       errors++;
     end
     sent = header(expected.id, expected.opcode);
-    if (beat[119:0] != sent[119:0]) begin
+    if (beat != sent) begin
       $error("request %0d header %h", id, beat);
       errors++;
     end
-    if (beat[127:120] != expected.stamp) begin
-      $error("request %0d stamp %0d, expected %0d", id, beat[127:120], expected.stamp);
-      errors++;
-    end
     requests_checked++;
     if (expected.opcode == OPCODE_STORE) begin
       q_store_id = id;
@@ -607,6 +607,7 @@
 
   always @(posedge clk_core) begin
     int unsigned id;
+    logic [127:0] snoop_sent;
     if (!core_rst_n) begin
       s_arriving <= 1'b0;
       s_want     <= 1'b0;
@@ -626,6 +627,7 @@
           void'(sent_snoop_flushes.pop_front());
           void'(sent_snoop_dropped.pop_front());
           void'(sent_snoop_guard.pop_front());
+          void'(sent_snoop_stamps.pop_front());
         end
         if (sent_snoops.size() == 0) begin
           $error("core read an unknown snoop %h", snp_rd_data);
@@ -635,10 +637,16 @@
             $error("snoop %0d, taken after rst_core_n fell and before the port closed, reached the core", id);
             errors++;
           end
+          snoop_sent = header(id, 2'd0);
+          if (snp_rd_data[127:120] != sent_snoop_stamps[0] || snp_rd_data[119:0] != snoop_sent[119:0]) begin
+            $error("snoop %0d beat %h, expected stamp %0d", id, snp_rd_data, sent_snoop_stamps[0]);
+            errors++;
+          end
           void'(sent_snoops.pop_front());
           void'(sent_snoop_flushes.pop_front());
           void'(sent_snoop_dropped.pop_front());
           void'(sent_snoop_guard.pop_front());
+          void'(sent_snoop_stamps.pop_front());
           snoops_checked++;
           answers_due.push_back('{id: id, beats: 1, kind: 2'd2, error: 1'b0, epoch: 0});
         end
