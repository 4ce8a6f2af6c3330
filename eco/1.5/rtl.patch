--- a/rtl/fmc_data_array.sv
+++ b/rtl/fmc_data_array.sv
@@ -403,8 +403,10 @@
   assign answer_busy = answer_active_q || line_state_q == LINE_COPY;
 
   // one-beat responses take the port between lines
-  assign single_beat = single_count_q != 3'd0 && !job_active_q && !answer_beat
-    && rsp_wr_run && room_for(rsp_wr_free, owed_q, 1);
+  // A line may start in the same cycle, and both are then promised against the same free count, so the
+  // beat also needs room behind the line's four.
+  assign single_beat = single_count_q != 3'd0 && !job_active_q && !answer_beat && rsp_wr_run
+    && (room_for(rsp_wr_free, owed_q, 5) || (room_for(rsp_wr_free, owed_q, 1) && !(depart || answer_job)));
   assign single_free = 3'(SINGLE_DEPTH) - single_count_q;
 
   always_ff @(posedge clk) begin
--- a/rtl/fmc_eth.sv
+++ b/rtl/fmc_eth.sv
@@ -21,6 +21,7 @@
   input  logic [3:0]   check_generation,
   input  logic [37:0]  check_line,
   input  logic         check_write,
+  input  logic         expire_running,
 
   output logic         arrived_valid,
   output logic [5:0]   arrived_entry,
@@ -75,7 +76,6 @@
   logic        reply_pending;
   logic        reply_refused;
   logic        reply_taken;
-  logic        reply_sent;
 
   logic        apply_valid;
   logic [15:0] apply_session;
@@ -108,7 +108,6 @@
     .count_stale       (count_stale),
     .count_bad         (count_bad),
     .reply_taken       (reply_taken),
-    .reply_sent        (reply_sent),
     .reply_pending     (reply_pending),
     .reply_refused     (reply_refused),
     .slice_mac         (slice_mac),
@@ -150,7 +149,6 @@
     .reply_pending    (reply_pending),
     .reply_refused    (reply_refused),
     .reply_taken      (reply_taken),
-    .reply_sent       (reply_sent),
     .config_change    (apply_valid),
     .tx_wr_run        (tx_wr_run),
     .tx_wr_flushing   (tx_wr_flushing),
@@ -180,6 +178,7 @@
     .check_generation     (check_generation),
     .check_line           (check_line),
     .check_write          (check_write),
+    .expire_running       (expire_running),
     .arrived_valid        (arrived_valid),
     .arrived_entry        (arrived_entry),
     .fill_valid           (fill_valid),
--- a/rtl/fmc_eth_config.sv
+++ b/rtl/fmc_eth_config.sv
@@ -16,7 +16,6 @@
   input  logic        count_bad,
 
   input  logic        reply_taken,
-  input  logic        reply_sent,
   output logic        reply_pending,
   output logic        reply_refused,
 
@@ -76,7 +75,7 @@
     end
   end
 
-  assign active = enable && session_valid;
+  assign active = enable && session_valid && !restarted;
 
   // frame counts, saturating
   always_ff @(posedge clk) begin
@@ -108,11 +107,13 @@
     end
   end
 
-  // the flag survives until a reply has been written whole into the tx FIFO
+  // The first frame after a core reset may have been sent before the server knew of it, with a session
+  // whose answers are still on their way, so the slice stays out of service until a frame moves it to
+  // another session.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       restarted <= 1'b1;
-    end else if (reply_sent) begin
+    end else if (apply_accept && session_valid && apply_session != session) begin
       restarted <= 1'b0;
     end
   end
--- a/rtl/fmc_eth_framer.sv
+++ b/rtl/fmc_eth_framer.sv
@@ -26,7 +26,6 @@
   input  logic         reply_pending,
   input  logic         reply_refused,
   output logic         reply_taken,
-  output logic         reply_sent,
   input  logic         config_change,
 
   input  logic         tx_wr_run,
@@ -67,6 +66,7 @@
   logic       queue_pop;
 
   logic       drain;
+  logic       restart_hold;
   logic       start;
   logic       build;
   logic [1:0] build_index;
@@ -76,7 +76,6 @@
   logic       send_reply;
   logic       out_valid;
   logic       out_end;
-  logic       out_reply;
   logic       out_clk;
 
   logic [7:0]   build_kind;
@@ -133,9 +132,19 @@
   end
 
   // frame sequencing
-  // while the tx FIFO end is not running, queued requests and the reply are dropped one a
-  // cycle, so the pipeline never stalls on a MAC reset; their entries end by timeout
-  assign drain = tx_wr_flushing;
+  // While the tx FIFO end is not running, queued requests and the reply are dropped one a cycle, so the
+  // pipeline never stalls on a MAC reset, and their entries end by timeout. After a core reset the end
+  // stays out of RUN until the MAC end has finished a frame that mac_tx_tready may hold for any time, so
+  // until the end first runs the frames wait instead.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      restart_hold <= 1'b1;
+    end else if (tx_wr_run) begin
+      restart_hold <= 1'b0;
+    end
+  end
+
+  assign drain = tx_wr_flushing && !restart_hold;
 
   // a frame does not start in the cycle of a configuration change, because its first beat
   // would carry the old addresses and its second beat the new session
@@ -238,18 +247,15 @@
     if (!rst_n) begin
       out_valid <= 1'b0;
       out_end <= 1'b0;
-      out_reply <= 1'b0;
     end else begin
       out_valid <= build;
       out_end <= build && build_index == 2'd3;
-      out_reply <= build_reply;
     end
   end
 
   assign tx_wr_en = out_valid && tx_wr_run;
   assign tx_wr_end = out_end;
   assign tx_wr_side = out_end;
-  assign reply_sent = tx_wr_en && out_end && out_reply;
 
   always_ff @(posedge clk) begin
     if (rst_n) begin
--- a/rtl/fmc_eth_parser.sv
+++ b/rtl/fmc_eth_parser.sv
@@ -19,6 +19,7 @@
   input  logic [3:0]   check_generation,
   input  logic [37:0]  check_line,
   input  logic         check_write,
+  input  logic         expire_running,
 
   output logic         arrived_valid,
   output logic [5:0]   arrived_entry,
@@ -157,6 +158,8 @@
   logic decide_done;
   logic commit_fill;
   logic commit_done;
+  logic expire_running_q;
+  logic expire_near;
   logic leave;
 
   fill_notice_t fill_queue [NOTICE_DEPTH];
@@ -418,9 +421,22 @@
   assign decide_fill = decide_response && response_matched && kind_read_data;
   assign decide_done = decide_response && response_matched && kind_write_done;
 
+  // An expiry releases its entry in its cycle 2, which entry_match shows one cycle later, so a response
+  // waits while an expiry is in the pipeline and for one cycle after. The response is then either taken
+  // before the expiry's check, which then finds the entry answered, or counted stale.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      expire_running_q <= 1'b0;
+    end else begin
+      expire_running_q <= expire_running;
+    end
+  end
+
+  assign expire_near = expire_running || expire_running_q;
+
   assign apply_valid = state == STATE_DECIDE && decide_config && !reply_pending;
-  assign commit_fill = state == STATE_DECIDE && decide_fill && !ram_write_request;
-  assign commit_done = state == STATE_DECIDE && decide_done && done_room;
+  assign commit_fill = state == STATE_DECIDE && decide_fill && !ram_write_request && !expire_near;
+  assign commit_done = state == STATE_DECIDE && decide_done && done_room && !expire_near;
   assign count_bad = state == STATE_DECIDE && decide_bad;
   assign count_stale = state == STATE_DECIDE && decide_stale;
   assign leave = (state == STATE_DECIDE && dropped) || count_bad || count_stale || apply_valid || commit_fill || commit_done;
--- a/rtl/fmc_host_port.sv
+++ b/rtl/fmc_host_port.sv
@@ -27,7 +27,6 @@
   output logic         req_wr_end,
 
   input  logic         snp_wr_run,
-  input  logic         snp_wr_flushing,
   input  logic [6:0]   snp_wr_free,
   output logic         snp_wr_en,
   output logic [127:0] snp_wr_data,
@@ -52,7 +51,7 @@
   logic         req_held;
   logic [127:0] req_beat;
   logic         req_is_data;
-  logic [7:0]   req_stamp;
+  logic [7:0]   req_count;
   logic         req_store;
   logic         req_awaiting;
   logic         req_cut;
@@ -62,8 +61,9 @@
   logic         snp_fits_idle;
   logic         snp_fits_taken;
   logic         snp_held;
-  logic [127:0] snp_beat;
-  logic [7:0]   snp_count;
+  logic [119:0] snp_beat;
+  logic [7:0]   snp_top_unused;
+  logic [7:0]   snp_stamp;
 
   logic         rsp_arriving;
   logic         rsp_more;
@@ -123,14 +123,22 @@
   always_ff @(posedge clk) begin
     req_beat    <= host_req_data;
     req_is_data <= req_owed;
-    req_stamp   <= snp_count;
   end
 
-  // request write, with the snoop count in the reserved top byte of every header
+  // request headers taken, counted from the last restart of the request FIFO
+  always_ff @(posedge clk) begin
+    if (!rst_n || !req_wr_run) begin
+      req_count <= '0;
+    end else if (req_take && !req_owed) begin
+      req_count <= req_count + 8'd1;
+    end
+  end
+
+  // request write
   assign req_store   = (req_beat[9:8] == OPCODE_STORE);
   assign req_wr_en   = req_held && !(req_is_data && req_cut);
   assign req_wr_end  = req_is_data || !req_store;
-  assign req_wr_data = {req_is_data ? req_beat[127:120] : req_stamp, req_beat[119:0]};
+  assign req_wr_data = req_beat;
 
   // a store header that missed the FIFO or was flushed takes its data beat down with it
   always_ff @(posedge clk) begin
@@ -148,7 +156,7 @@
     end
   end
 
-  // snoop input register and count
+  // snoop input register
   assign snp_take       = host_snp_valid && host_snp_ready;
   assign snp_fits_idle  = snp_wr_free >= 7'd1 + {6'd0, snp_held};
   assign snp_fits_taken = snp_wr_free >= 7'd2 + {6'd0, snp_held};
@@ -157,24 +165,23 @@
     if (!rst_n) begin
       snp_ready <= 1'b0;
       snp_held  <= 1'b0;
-      snp_count <= '0;
     end else begin
       snp_ready <= core_rst_n && snp_wr_run && (snp_take ? snp_fits_taken : snp_fits_idle);
       snp_held  <= snp_take;
-      if (snp_wr_flushing) begin
-        snp_count <= '0;
-      end else if (snp_take) begin
-        snp_count <= snp_count + 8'd1;
-      end
     end
   end
 
+  // Each snoop carries the number of request headers taken before it, and one more if a header is offered
+  // at its edge, since that request may have waited at the port for any time before the snoop came.
   always_ff @(posedge clk) begin
-    snp_beat <= host_snp_data;
+    snp_beat  <= host_snp_data[119:0];
+    snp_stamp <= req_count + 8'(host_req_valid && !req_owed);
   end
 
-  assign snp_wr_en   = snp_held;
-  assign snp_wr_data = snp_beat;
+  // snoop write, with the stamp in place of the reserved top byte
+  assign snp_top_unused = host_snp_data[127:120];
+  assign snp_wr_en      = snp_held;
+  assign snp_wr_data    = {snp_stamp, snp_beat};
   assign snp_wr_end  = 1'b1;
 
   // response fetch, which reads a started response to its last beat even during a flush
--- a/rtl/fmc_pkg.sv
+++ b/rtl/fmc_pkg.sv
@@ -22,10 +22,9 @@
   localparam logic [1:0] KIND_STORE = 2'd1;
   localparam logic [1:0] KIND_SNOOP = 2'd2;
 
-  // request header beat as it leaves the request FIFO (bits 127:120 hold the snoop stamp)
+  // request header beat as it leaves the request FIFO
   typedef struct packed {
-    logic [STAMP_BITS-1:0]    stamp;
-    logic [43:0]              reserved_high;
+    logic [51:0]              reserved_high;
     logic [LINE_BITS-1:0]     line;
     logic [5:0]               offset;
     logic [15:0]              mask;
--- a/rtl/fmc_tag_pipe.sv
+++ b/rtl/fmc_tag_pipe.sv
@@ -77,6 +77,7 @@
   input  logic [ENTRY_BITS-1:0]      expire_entry,
   input  logic [GENERATION_BITS-1:0] expire_generation,
   input  logic                       expire_write,
+  output logic                       expire_running,
   input  logic                       walk_busy,
   input  logic                       walk_wait,
 
@@ -112,8 +113,9 @@
   logic [SET_BITS-1:0] sweep_set_q;
   logic [1:0]          quiet_q;
   logic [6:0]          lfsr_q;
-  logic [STAMP_BITS-1:0] snoops_executed_q;
-  logic [STAMP_BITS-1:0] snoops_ahead;
+  logic [STAMP_BITS-1:0] requests_seen_q;
+  logic [STAMP_BITS-1:0] closed_ahead_q;
+  logic [STAMP_BITS-1:0] overtaken;
 
   operation_t issue_op;
   logic       issue_tag_writer;
@@ -288,6 +290,7 @@
 
   assign fill_ahead = s1_fill_q || s2_fill_q || s3_fill;
   assign expire_ahead = s1_expire_q || s2_expire_q;
+  assign expire_running = expire_ahead;
   assign answer_ahead = fill_ahead || expire_ahead || s3_answer || answer_busy || walk_busy;
   assign single_room = has_room(7'(single_free), 1, singles_ahead);
   assign single_room_request = has_room(7'(single_free), 2, singles_ahead);
@@ -479,7 +482,7 @@
     s2_opcode <= header.opcode;
     s2_chunk <= header.chunk;
     s2_mask <= header.mask;
-    s2_stamp <= header.stamp;
+    s2_stamp <= snp_rd_data[127:120];
   end
 
   // four-way compare
@@ -547,10 +550,7 @@
 
   assign alloc_valid = allocate_read || (store && cfg_active);
   assign alloc_write = store;
-  // a load allocates closed once a snoop accepted after it has executed; the difference stays within half
-  // the count's range, since fewer snoops than that can wait between the host port and the pipeline
-  assign snoops_ahead = snoops_executed_q - s2_stamp;
-  assign alloc_open = snoops_ahead == '0 || snoops_ahead[STAMP_BITS-1];
+  assign alloc_open = closed_ahead_q == '0;
   assign push_valid = load_miss;
   assign push_to_match = match_valid;
   assign push_tag = s2_tag;
@@ -580,12 +580,22 @@
     end
   end
 
-  // snoops executed, compared with each request's stamp
-  always_ff @(posedge clk) begin
-    if (!rst_n || snp_rd_flushing) begin
-      snoops_executed_q <= '0;
-    end else if (snoop) begin
-      snoops_executed_q <= snoops_executed_q + 1'b1;
+  // Requests taken or offered at the host port before a snoop, and not yet looked up when the snoop
+  // executes, have been overtaken by it, so they allocate closed. A snoop's stamp counts those requests, and
+  // closed_ahead_q counts the requests still to come that a snoop has overtaken. The stamp is never more
+  // than the request FIFO and port hold ahead of the lookup, nor more than a few behind it, so the
+  // difference stays within half the count's range however long a request waits.
+  assign overtaken = s2_stamp - requests_seen_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || host_flushing) begin
+      requests_seen_q <= '0;
+      closed_ahead_q <= '0;
+    end else if (request) begin
+      requests_seen_q <= requests_seen_q + 1'b1;
+      closed_ahead_q <= closed_ahead_q - STAMP_BITS'(closed_ahead_q != '0);
+    end else if (snoop && !overtaken[STAMP_BITS-1] && overtaken > closed_ahead_q) begin
+      closed_ahead_q <= overtaken;
     end
   end
 
--- a/rtl/marostica_fmc.sv
+++ b/rtl/marostica_fmc.sv
@@ -67,7 +67,6 @@
 
   // snoop FIFO
   logic         snp_wr_run;
-  logic         snp_wr_flushing;
   logic [6:0]   snp_wr_free;
   logic         snp_wr_en;
   logic [127:0] snp_wr_data;
@@ -186,6 +185,7 @@
   logic [ENTRY_BITS-1:0]      expire_entry;
   logic [GENERATION_BITS-1:0] expire_generation;
   logic                       expire_write;
+  logic                       expire_running;
   logic                       walk_busy;
   logic                       walk_wait;
   logic                       walk_valid;
@@ -319,7 +319,6 @@
     .req_wr_data     (req_wr_data),
     .req_wr_end      (req_wr_end),
     .snp_wr_run      (snp_wr_run),
-    .snp_wr_flushing (snp_wr_flushing),
     .snp_wr_free     (snp_wr_free),
     .snp_wr_en       (snp_wr_en),
     .snp_wr_data     (snp_wr_data),
@@ -362,7 +361,7 @@
     .wr_clk      (host_clk),
     .wr_rst_n    (host_port_fifo_rst_n),
     .wr_run      (snp_wr_run),
-    .wr_flushing (snp_wr_flushing),
+    .wr_flushing (),
     .wr_free     (snp_wr_free),
     .wr_en       (snp_wr_en),
     .wr_data     (snp_wr_data),
@@ -551,6 +550,7 @@
     .expire_entry         (expire_entry),
     .expire_generation    (expire_generation),
     .expire_write         (expire_write),
+    .expire_running       (expire_running),
     .walk_busy            (walk_busy),
     .walk_wait            (walk_wait),
     .hit_valid            (hit_valid),
@@ -701,6 +701,7 @@
     .check_generation     (check_generation),
     .check_line           (check_line),
     .check_write          (check_write),
+    .expire_running       (expire_running),
     .arrived_valid        (arrived_valid),
     .arrived_entry        (arrived_entry),
     .fill_valid           (fill_valid),
