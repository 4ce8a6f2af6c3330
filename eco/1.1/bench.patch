--- a/tb/fmc_tb_pkg.sv
+++ b/tb/fmc_tb_pkg.sv
@@ -221,7 +221,25 @@
     return line;
   endfunction
 
-  // +verbose prints every transfer at the ports
+  // rst_core_n reaches the host and MAC ports through two flops on the port's clock. A fall this close
+  // before an edge may be sampled only at the next one.
+  localparam longint SAMPLING_PS = 20;
+
+  // the first edge of a port's clock after t
+  function automatic longint edge_after(longint t, longint first_edge, longint period);
+    if (t < first_edge)
+      return first_edge;
+    return first_edge + ((t - first_edge) / period + 1) * period;
+  endfunction
+
+  // the last edge at which a port still takes transfers as usual after rst_core_n falls at t: the second
+  // edge after the fall, or the third when the fall comes inside the sampling window of the first
+  function automatic longint core_open_until(longint t, longint first_edge, longint period);
+    longint first = edge_after(t, first_edge, period);
+    return first + (first - t < SAMPLING_PS ? 2 : 1) * period;
+  endfunction
+
+  // +verbose prints every transfer at the ports, and +messages=N sets how many failures are printed
   bit verbose = 0;
 
   // one generator for the whole bench, so that a seed repeats a run exactly
--- a/tb/fmc_server.sv
+++ b/tb/fmc_server.sv
@@ -108,6 +108,10 @@
   int reset_edges = 0;
   bit frozen = 0;
 
+  // rst_core_n as the MAC port sees it
+  longint core_fall_ps = -1;
+  longint core_rise_ps = -1;
+
   initial begin
     mac_tx_tready = 0;
     mac_rx_tvalid = 0;
@@ -157,6 +161,7 @@
 
   function automatic void on_core_reset();
     longint now = $time;
+    core_fall_ps = now;
     clear_counts();
     counted_ps.delete();
     counted_stale.delete();
@@ -176,6 +181,29 @@
     previous_ethertype = ethertype;
   endfunction
 
+  function automatic void on_core_release();
+    core_rise_ps = $time;
+  endfunction
+
+  // the last edge at which the port may take a frame that the core reset then drops
+  function automatic longint core_open_until_ps();
+    if (core_fall_ps < 0)
+      return -1;
+    return core_open_until(core_fall_ps, MAC_EDGE_PS, MAC_PS);
+  endfunction
+
+  // edges at which the port starts no tx frame and takes no new rx frame, from the one after it last took
+  // transfers as usual to the second edge after rst_core_n rises
+  function automatic bit core_holds_port(longint now);
+    if (core_fall_ps < 0 || now <= core_open_until_ps())
+      return 0;
+    if (core_rise_ps < core_fall_ps)
+      return 1;
+    if (core_rise_ps < edge_after(core_fall_ps, MAC_EDGE_PS, MAC_PS))
+      return 0;
+    return now <= edge_after(core_rise_ps, MAC_EDGE_PS, MAC_PS) + MAC_PS;
+  endfunction
+
   // after a reset the window is extended to cover the restart of the ends
   function automatic void extend_fuzzy(longint until_ps);
     if (until_ps > fuzzy_until_ps)
@@ -339,12 +367,12 @@
     end else if (!frozen) begin
       reset_edges = 0;
 
-      // a frame not already on tx_tvalid when rst_core_n fell must not start until the port is free
+      // a head first seen now was loaded at the edge before, which must not be one at which the core
+      // reset holds the port
       if (mac_tx_tvalid && !tx_in_frame && tx_head_ps < 0) begin
         tx_head_ps = $time;
-        if (scoreboard.mac_blocked($time) && $time > scoreboard.core_reset_ps + MAC_PS)
-          scoreboard.fail($sformatf("MAC port starts a tx frame while rst_core_n holds it (reset at %0t ps)",
-                                    scoreboard.core_reset_ps));
+        if (core_holds_port($time - MAC_PS))
+          scoreboard.fail($sformatf("MAC port starts a tx frame while rst_core_n holds it (reset at %0t ps)", core_fall_ps));
       end
       if (mac_tx_tvalid && mac_tx_tready) begin
         tx_head_ps = -1;
@@ -628,9 +656,9 @@
 
   always @(posedge clk_mac) begin
     if (rst_mac_n && !frozen && mac_rx_tvalid && mac_rx_tready && rx_busy) begin
-      if (rx_beat == 0 && scoreboard.mac_blocked($time))
+      if (rx_beat == 0 && core_holds_port($time))
         scoreboard.fail($sformatf("MAC port takes the first beat of a %0d-beat frame while the core is in reset (since %0t ps)",
-                                  rx_length, scoreboard.core_reset_ps));
+                                  rx_length, core_fall_ps));
       if (rx_beat == 0) begin
         rx_frames_started++;
         last_rx_start_ps = $time;
--- a/tb/marostica_fmc_tb.sv
+++ b/tb/marostica_fmc_tb.sv
@@ -263,12 +263,12 @@
     while (u_server.replies.size() == count) begin
       @(posedge clk_mac);
       if ($time - start > 5_000_000) begin
-        // only a frame begun before rst_core_n fell may be discarded
+        // only a frame begun before the MAC port closed for the last core reset may be discarded
         if (!item.delivered)
           fail("configuration frame not taken within 5 us");
-        else if (scoreboard.core_reset_ps < 0 || item.first_beat_ps > scoreboard.core_reset_ps)
+        else if (u_server.core_fall_ps < 0 || item.first_beat_ps > u_server.core_open_until_ps())
           fail($sformatf("configuration frame taken at %0t ps (last core reset at %0t ps) got no reply within 5 us",
-                         item.first_beat_ps, scoreboard.core_reset_ps));
+                         item.first_beat_ps, u_server.core_fall_ps));
         if (retries == 2)
           return;
         retries++;
@@ -335,7 +335,12 @@
         #(rng_range(50, 400));
         rst_core_n = 1;
         release_core_ps = $time;
-        scoreboard.core_released($time);
+        u_server.on_core_release();
+        // A release before the second clk_host edge after the fall is given to the scoreboard at that edge,
+        // so it holds the host port one edge longer than the port must. Such a short reset fell just before
+        // a clk_core edge, so the request and snoop FIFO ends stopped at that host edge and the port takes
+        // no new header at the next.
+        scoreboard.core_released($time > scoreboard.core_reset_ps ? $time : scoreboard.core_reset_ps);
         if (verbose)
           $display("[%0t ps] core reset released", $time);
       end
@@ -363,8 +368,10 @@
     if (core) begin
       rst_core_n = 0;
       scoreboard.core_reset(now);
+      // The host port takes transfers as usual up to the second clk_host edge after the fall, so the
+      // scoreboard refuses them only after that edge, and the reset drops what was taken until then.
+      scoreboard.core_reset_ps = core_open_until(now, HOST_EDGE_PS, HOST_PS);
       u_server.on_core_reset();
-      u_host.free_all_tags();
       restart_due = 1;
       slice_active = 0;
       session_set = 0;
@@ -469,6 +476,87 @@
     end
   end
 
+  // Requests and snoops that the host port took after rst_core_n fell and before it closed are dropped.
+  // The tags are freed only then, because a response line that the port started at those edges still
+  // carries the tag of a request from before the reset.
+  initial begin
+    forever begin
+      @(negedge rst_core_n);
+      #1;
+      if (scoreboard != null && scoreboard.core_reset_ps >= $time) begin
+        wait_ps(scoreboard.core_reset_ps + 1 - $time);
+        scoreboard.void_all(VOID_CORE, $time);
+        u_host.free_all_tags();
+      end
+    end
+  end
+
+  // Every output of the host and MAC ports changes only at an edge of the port's clock. Each is sampled
+  // 1 ps after an edge, again 1 ps before the next and 1 ps after rst_core_n falls. Scan mode changes the
+  // clocks, so a cycle in which scan_mode or scan_en moves is not compared.
+  logic [142:0] host_outputs;
+  logic [142:0] host_settled;
+  logic [130:0] mac_outputs;
+  logic [130:0] mac_settled;
+  bit host_watched = 0;
+  bit mac_watched = 0;
+  bit host_scan_moved = 0;
+  bit mac_scan_moved = 0;
+
+  assign host_outputs = {host_req_ready, host_snp_ready, host_rsp_valid, host_rsp_data, host_rsp_tag, host_rsp_kind,
+                         host_rsp_error, host_rsp_last};
+  assign mac_outputs = {mac_rx_tready, mac_tx_tvalid, mac_tx_tlast, mac_tx_tdata};
+
+  always @(scan_mode or scan_en) begin
+    host_scan_moved = 1;
+    mac_scan_moved = 1;
+  end
+
+  function automatic void check_host_outputs(string when);
+    if (host_watched && !host_scan_moved && !scan_mode && host_outputs !== host_settled)
+      fail($sformatf("host port outputs changed %s, between clk_host edges: req_ready %b->%b snp_ready %b->%b rsp_valid %b->%b",
+                     when, host_settled[142], host_outputs[142], host_settled[141], host_outputs[141], host_settled[140],
+                     host_outputs[140]));
+  endfunction
+
+  function automatic void check_mac_outputs(string when);
+    if (mac_watched && !mac_scan_moved && !scan_mode && mac_outputs !== mac_settled)
+      fail($sformatf("MAC port outputs changed %s, between clk_mac edges: rx_tready %b->%b tx_tvalid %b->%b", when,
+                     mac_settled[130], mac_outputs[130], mac_settled[129], mac_outputs[129]));
+  endfunction
+
+  initial begin
+    forever begin
+      @(posedge clk_host);
+      #1;
+      host_settled = host_outputs;
+      host_scan_moved = 0;
+      host_watched = 1;
+      #(HOST_PS - 2);
+      check_host_outputs("before the next edge");
+    end
+  end
+
+  initial begin
+    forever begin
+      @(posedge clk_mac);
+      #1;
+      mac_settled = mac_outputs;
+      mac_scan_moved = 0;
+      mac_watched = 1;
+      #(MAC_PS - 2);
+      check_mac_outputs("before the next edge");
+    end
+  end
+
+  always @(negedge rst_core_n) begin
+    #1;
+    if (($time - HOST_EDGE_PS) % HOST_PS != 0)
+      check_host_outputs("1 ps after rst_core_n fell");
+    if (($time - MAC_EDGE_PS) % MAC_PS != 0)
+      check_mac_outputs("1 ps after rst_core_n fell");
+  end
+
   // watchdog on the run time and on progress while requests are open
   initial begin
     static longint quiet_since = 0;
@@ -532,6 +620,7 @@
     rng_seed(seed);
     scoreboard = new();
     scoreboard.trace = verbose;
+    void'($value$plusargs("messages=%d", scoreboard.max_messages));
     $display("run %s, seed %0d", test_name, seed);
   endfunction
 
--- a/tb/fmc_tests.svh
+++ b/tb/fmc_tests.svh
@@ -927,6 +927,15 @@
     longint host_side_ps = 0;
     longint mac_side_ps = 0;
     bit check_host = host || core;
+    longint closed_ps;
+
+    // after a core reset the probes are offered once the ports have closed, since what they take
+    // before then is dropped by the reset
+    if (core) begin
+      closed_ps = scoreboard.core_reset_ps > u_server.core_open_until_ps() ? scoreboard.core_reset_ps
+                                                                           : u_server.core_open_until_ps();
+      wait_ps(closed_ps + 1 - $time);
+    end
     if (check_host) begin
       load_probe = new();
       load_probe.kind = KIND_LOAD;
@@ -1014,6 +1023,99 @@
       configure(new_session(), 1, tick_cycles, timeout_ticks);
   endtask
 
+  // A store header that the host port takes at the first or the second clk_host edge after rst_core_n
+  // falls, mid-cycle or 3 ps before the first edge, is dropped with its data beat and gets no response.
+  task automatic store_at_core_fall(int take_edge, bit just_before);
+    host_request item;
+    longint expected;
+    longint start;
+    wait_quiet();
+    host_cycles(2);
+
+    // the agent shows the header at the falling edge after the store is queued
+    @(posedge clk_host);
+    #1;
+    if (take_edge == 0) begin
+      item = store_line(fresh_line());
+      @(negedge clk_host);
+      wait_ps(just_before ? HOST_PS / 2 - 3 : rng_range(100, 400));
+    end else begin
+      wait_ps(just_before ? HOST_PS - 4 : rng_range(300, 700));
+    end
+    if (on_edge($time))
+      #1;
+    expected = edge_after($time, HOST_EDGE_PS, HOST_PS) + take_edge * HOST_PS;
+    assert_resets(0, 1, 0);
+    if (take_edge == 1) begin
+      @(posedge clk_host);
+      #1;
+      item = store_line(fresh_line());
+    end
+    fork
+      release_after(1, 2);
+    join
+    wait_ps(scoreboard.core_reset_ps + 2 - $time);
+    start = $time;
+    while (u_host.request_busy && $time - start < 40 * HOST_PS)
+      host_cycles(1);
+    if (!item.accepted || item.record.accept_ps != expected)
+      fail($sformatf("store header offered for host edge k+%0d at %0t ps after rst_core_n fell was %s", take_edge, expected,
+                     item.accepted ? $sformatf("taken at %0t ps", item.record.accept_ps) : "not taken"));
+    else if (item.record.state != VOID)
+      fail($sformatf("store header taken at host edge k+%0d after rst_core_n fell was not dropped", take_edge));
+    if (u_host.request_busy)
+      fail($sformatf("data beat of the store header taken at host edge k+%0d was not taken", take_edge));
+    u_server.extend_fuzzy($time + 1_000_000);
+    configure(new_session(), 1, tick_cycles, timeout_ticks);
+    wait_quiet();
+  endtask
+
+  // A frame whose first beat the MAC port takes at the first or the second clk_mac edge after rst_core_n
+  // falls is taken to its end and dropped.
+  task automatic frame_at_core_fall(int take_edge, bit just_before);
+    frame probe = raw_frame(FRAME_WRITE_DONE, 4, 16'h0000);
+    longint expected;
+    longint start;
+    probe.put(12, 2, 16'h1111);
+    probe.bad = 1;
+    wait_quiet();
+    host_cycles(2);
+
+    // the server shows the first beat at the falling edge after the frame is due
+    @(posedge clk_mac);
+    #1;
+    if (take_edge == 0) begin
+      u_server.send(probe);
+      @(negedge clk_mac);
+      wait_ps(just_before ? MAC_PS - MAC_PS / 2 - 3 : rng_range(100, 400));
+    end else begin
+      wait_ps(just_before ? MAC_PS - 4 : rng_range(100, 400));
+    end
+    if (on_edge($time))
+      #1;
+    expected = edge_after($time, MAC_EDGE_PS, MAC_PS) + take_edge * MAC_PS;
+    assert_resets(0, 1, 0);
+    if (take_edge == 1) begin
+      @(posedge clk_mac);
+      #1;
+      u_server.send(probe);
+    end
+    fork
+      release_after(1, 2);
+    join
+    start = $time;
+    while (!probe.delivered && $time - start < 40 * MAC_PS)
+      @(posedge clk_mac);
+    if (probe.first_beat_ps != expected)
+      fail($sformatf("frame offered for MAC edge k+%0d at %0t ps after rst_core_n fell was %s", take_edge, expected,
+                     probe.first_beat_ps >= 0 ? $sformatf("taken at %0t ps", probe.first_beat_ps) : "not taken"));
+    else if (!probe.delivered)
+      fail($sformatf("frame begun at MAC edge k+%0d after rst_core_n fell was not taken to its end", take_edge));
+    u_server.extend_fuzzy($time + 1_000_000);
+    configure(new_session(), 1, tick_cycles, timeout_ticks);
+    wait_quiet();
+  endtask
+
   task automatic reset_traffic();
     for (int i = 0; i < 24; i++)
       traffic_pool.push_back(fresh_line(i % 6));
@@ -1093,6 +1195,12 @@
         void'(store_line(fresh_line(), 1));
         wait_quiet();
       end
+
+      // transfers taken at the first two edges of each port after the fall
+      for (int round = 0; round < 4; round++) begin
+        store_at_core_fall(round % 2, round >= 2);
+        frame_at_core_fall(round % 2, round >= 2);
+      end
     end
 
     reset_traffic();
--- a/tests/host_port_tb.sv
+++ b/tests/host_port_tb.sv
@@ -49,30 +49,68 @@
     .rst_n       (core_rst_n)
   );
 
-  fmc_reset_sync u_core_reset_host (
+  fmc_reset_edge_sync u_core_reset_host (
     .clk         (clk_host),
+    .rst_n       (host_rst_n),
     .rst_async_n (rst_core_raw_n),
     .scan_mode   (1'b0),
-    .rst_n       (core_rst_host_n)
+    .rst_edge_n  (core_rst_host_n)
   );
 
-  // The port must refuse new transfers from the first clk_host edge after rst_core_n falls to the second
-  // edge after it rises. This model of that window is sampled before each edge.
+  // The port samples rst_core_n with two flops on clk_host. It takes transfers as usual at edges k and k+1,
+  // k being the first edge after rst_core_n falls (and at k+2 when the fall comes inside the sampling
+  // window of edge k), and those are dropped by the reset. From the next edge to the second edge after
+  // rst_core_n rises it must refuse new transfers. The model is sampled before each edge.
+  localparam int unsigned SAMPLING_PS = 20;
+
+  int unsigned clock_ps;
   logic [1:0]  core_window = 2'b00;
   int unsigned core_epoch = 1;
+  int unsigned host_edges = 0;
+  int unsigned fall_edge = 0;
+  bit          fall_late = 1'b0;
+  time         last_edge_ps = 0;
+  time         fall_ps = 0;
+  int unsigned unseen_resets = 0;
 
-  always @(posedge clk_host or negedge rst_core_raw_n) begin
-    if (!rst_core_raw_n) begin
-      core_window <= 2'b00;
-    end else begin
-      core_window <= {core_window[0], 1'b1};
-    end
+  always @(posedge clk_host) begin
+    core_window <= {core_window[0], rst_core_raw_n};
+    host_edges  <= host_edges + 1;
+    last_edge_ps = $time;
   end
 
   always @(negedge rst_core_raw_n) begin
     core_epoch++;
+    fall_edge = host_edges;
+    fall_ps = $time;
+    fall_late = (last_edge_ps + clock_ps - $time) < SAMPLING_PS;
+  end
+
+  always @(posedge rst_core_raw_n) begin
+    if (host_edges == fall_edge) begin
+      unseen_resets++;
+    end
   end
 
+  // edges since the fall, counted from 0 at edge k
+  function automatic int unsigned fall_index();
+    return host_edges - fall_edge;
+  endfunction
+
+  // whether a transfer taken at this edge comes after rst_core_n fell and before the port closed
+  function automatic bit in_fall();
+    case (fall_index())
+      0: return !rst_core_raw_n;
+      1: return !core_window[0];
+      2: return fall_late && !core_window[1];
+      default: return 1'b0;
+    endcase
+  endfunction
+
+  function automatic bit port_closed();
+    return !core_window[1] && !(fall_late && fall_index() == 2);
+  endfunction
+
   // link side
   logic         host_req_valid = 1'b0;
   logic         host_req_ready;
@@ -276,11 +314,13 @@
     logic [1:0]  opcode;
     logic [7:0]  stamp;
     int unsigned flushes;
+    bit          dropped;
   } request_t;
 
   request_t    sent_requests [$];
   int unsigned sent_snoops [$];
   int unsigned sent_snoop_flushes [$];
+  bit          sent_snoop_dropped [$];
   int unsigned next_id = 1;
   int unsigned snoop_model = 0;
   int unsigned request_percent = 60;
@@ -293,6 +333,16 @@
   int unsigned cut_beats_taken = 0;
   bit          watch_cut = 1'b0;
 
+  // transfers taken at edges k and k+1, the data beats of such stores, and the offers of the directed cases
+  int unsigned requests_in_fall [2] = '{0, 0};
+  int unsigned snoops_in_fall [2] = '{0, 0};
+  int unsigned dropped_data_beats = 0;
+  bit          dropped_store_due = 1'b0;
+  bit          offer_store = 1'b0;
+  bit          offer_snoop = 1'b0;
+  int          store_taken_index = -1;
+  int          snoop_taken_index = -1;
+
   function automatic logic [1:0] pick_opcode();
     int unsigned roll;
     roll = $urandom_range(99);
@@ -309,14 +359,17 @@
     bit req_taken;
     bit snp_taken;
     bit blocked;
+    bit dropped;
     request_t entry;
     req_taken = host_req_valid && host_req_ready;
     snp_taken = host_snp_valid && host_snp_ready;
-    blocked = !core_window[1];
+    blocked = port_closed();
+    dropped = in_fall();
     if (!host_rst_n) begin
       host_req_valid <= 1'b0;
       host_snp_valid <= 1'b0;
       data_beat_due = 1'b0;
+      dropped_store_due = 1'b0;
       snoop_model = 0;
     end else begin
       if (req_taken) begin
@@ -325,18 +378,31 @@
           if (watch_cut) begin
             cut_beats_taken++;
           end
+          if (dropped_store_due) begin
+            dropped_data_beats++;
+            dropped_store_due = 1'b0;
+          end
         end else begin
           if (blocked) begin
-            $error("request %0d taken at %0t while the core was in reset", host_req_data[63:32], $time);
+            $error("request %0d taken at %0t, edge k+%0d after rst_core_n fell, while the port must refuse it",
+                   host_req_data[63:32], $time, fall_index());
             headers_in_core_reset++;
           end
           entry.id = host_req_data[63:32];
           entry.opcode = host_req_data[9:8];
           entry.stamp = 8'(snoop_model);
           entry.flushes = flushes_earlier[1];
+          entry.dropped = dropped;
           sent_requests.push_back(entry);
+          if (dropped && fall_index() < 2) begin
+            requests_in_fall[fall_index()]++;
+          end
+          if (store_taken_index == -2) begin
+            store_taken_index = dropped ? int'(fall_index()) : -3;
+          end
           if (entry.opcode == OPCODE_STORE) begin
             data_beat_due = 1'b1;
+            dropped_store_due = dropped;
             pending_store_id = entry.id;
           end
         end
@@ -344,11 +410,19 @@
       end
       if (snp_taken) begin
         if (blocked) begin
-          $error("snoop %0d taken at %0t while the core was in reset", host_snp_data[63:32], $time);
+          $error("snoop %0d taken at %0t, edge k+%0d after rst_core_n fell, while the port must refuse it",
+                 host_snp_data[63:32], $time, fall_index());
           headers_in_core_reset++;
         end
         sent_snoops.push_back(host_snp_data[63:32]);
         sent_snoop_flushes.push_back(flushes_earlier[1]);
+        sent_snoop_dropped.push_back(dropped);
+        if (dropped && fall_index() < 2) begin
+          snoops_in_fall[fall_index()]++;
+        end
+        if (snoop_taken_index == -2) begin
+          snoop_taken_index = dropped ? int'(fall_index()) : -3;
+        end
         host_snp_valid <= 1'b0;
       end
       if (snp_wr_flushing) begin
@@ -364,16 +438,26 @@
             host_req_valid <= 1'b1;
             host_req_data  <= store_data(pending_store_id);
           end
+        end else if (offer_store) begin
+          host_req_valid <= 1'b1;
+          host_req_data  <= header(next_id, OPCODE_STORE);
+          next_id++;
+          offer_store = 1'b0;
+          store_taken_index = -2;
         end else if (!link_quiet && ($urandom_range(99) < request_percent)) begin
           host_req_valid <= 1'b1;
           host_req_data  <= header(next_id, pick_opcode());
           next_id++;
         end
       end
-      if ((!host_snp_valid || snp_taken) && !link_quiet && ($urandom_range(99) < snoop_percent)) begin
+      if ((!host_snp_valid || snp_taken) && (offer_snoop || (!link_quiet && ($urandom_range(99) < snoop_percent)))) begin
         host_snp_valid <= 1'b1;
         host_snp_data  <= header(next_id, 2'd0);
         next_id++;
+        if (offer_snoop) begin
+          offer_snoop = 1'b0;
+          snoop_taken_index = -2;
+        end
       end
     end
   end
@@ -434,6 +518,10 @@
       return;
     end
     expected = sent_requests.pop_front();
+    if (expected.dropped) begin
+      $error("request %0d, taken after rst_core_n fell and before the port closed, reached the core", id);
+      errors++;
+    end
     sent = header(expected.id, expected.opcode);
     if (beat[119:0] != sent[119:0]) begin
       $error("request %0d header %h", id, beat);
@@ -500,13 +588,19 @@
           end
           void'(sent_snoops.pop_front());
           void'(sent_snoop_flushes.pop_front());
+          void'(sent_snoop_dropped.pop_front());
         end
         if (sent_snoops.size() == 0) begin
           $error("core read an unknown snoop %h", snp_rd_data);
           errors++;
         end else begin
+          if (sent_snoop_dropped[0]) begin
+            $error("snoop %0d, taken after rst_core_n fell and before the port closed, reached the core", id);
+            errors++;
+          end
           void'(sent_snoops.pop_front());
           void'(sent_snoop_flushes.pop_front());
+          void'(sent_snoop_dropped.pop_front());
           snoops_checked++;
           answers_due.push_back('{id: id, beats: 1, kind: 2'd2, error: 1'b0, epoch: 0});
         end
@@ -570,14 +664,20 @@
   bit          beat_shown = 1'b0;
   logic [127:0] shown_data;
   int unsigned shown_epoch = 0;
+  bit          loaded_in_fall = 1'b0;
+  int unsigned loaded_index = 0;
+  int unsigned responses_in_fall [2] = '{0, 0};
 
-  // a response written before a core reset must not start once the port has seen that reset
+  // A response written before a core reset must not start at an edge where the port has closed for that
+  // reset. One that starts at edge k or k+1 is finished.
   function automatic void check_start(input int unsigned id);
     foreach (answers_sent[i]) begin
       if (answers_sent[i].id == id) begin
         if (answers_sent[i].epoch < shown_epoch) begin
-          $error("response %0d from before a core reset started at %0t", id, $time);
+          $error("response %0d from before a core reset started at %0t, after the port had closed", id, $time);
           errors++;
+        end else if (answers_sent[i].epoch < core_epoch && loaded_in_fall && loaded_index < 2) begin
+          responses_in_fall[loaded_index]++;
         end
         return;
       end
@@ -651,7 +751,60 @@
       end
       host_rsp_ready <= always_ready || ($urandom_range(99) < ready_percent);
     end
-    shown_epoch = core_epoch;
+    if (port_closed()) begin
+      shown_epoch = core_epoch;
+    end
+    loaded_in_fall = in_fall();
+    loaded_index = fall_index();
+  end
+
+  // Every port output changes only at a clk_host edge. Each is sampled just after an edge, again just
+  // before the next, and 1 ps after rst_core_n falls. The asynchronous assertion of the port's own reset
+  // reaches the FIFO ends at once, so a cycle in which host_rst_n moves is not compared.
+  logic [404:0] port_outputs;
+  logic [404:0] settled_outputs;
+  bit           outputs_watched = 1'b0;
+  bit           host_reset_moved = 1'b0;
+  int unsigned  output_checks = 0;
+
+  assign port_outputs = {host_req_ready, host_snp_ready, host_rsp_valid, host_rsp_data, host_rsp_tag, host_rsp_kind,
+                         host_rsp_error, host_rsp_last, req_wr_en, req_wr_data, req_wr_end, snp_wr_en, snp_wr_data,
+                         snp_wr_end, rsp_rd_en, rsp_rd_end};
+
+  function automatic void compare_outputs(input string when);
+    if (outputs_watched && !host_reset_moved && port_outputs !== settled_outputs) begin
+      $error("port outputs changed %s, between clk_host edges: req_ready %b->%b snp_ready %b->%b rsp_valid %b->%b",
+             when, settled_outputs[404], port_outputs[404], settled_outputs[403], port_outputs[403], settled_outputs[402],
+             port_outputs[402]);
+      errors++;
+    end
+    output_checks++;
+  endfunction
+
+  always @(host_rst_n) begin
+    host_reset_moved = 1'b1;
+  end
+
+  initial begin
+    wait (host_rst_n);
+    forever begin
+      @(posedge clk_host);
+      #1;
+      settled_outputs = port_outputs;
+      host_reset_moved = 1'b0;
+      outputs_watched = 1'b1;
+      #(clock_ps - 2);
+      compare_outputs("before the next edge");
+    end
+  end
+
+  always @(negedge rst_core_raw_n) begin
+    time next_edge;
+    next_edge = last_edge_ps + clock_ps;
+    #1;
+    if ($time < next_edge - 1) begin
+      compare_outputs("1 ps after rst_core_n fell");
+    end
   end
 
   // scenarios
@@ -726,10 +879,84 @@
     expect_progress("cut store");
   endtask
 
+  // A store header and a snoop are offered so that the port takes them at edge k or k+1, with rst_core_n
+  // falling mid-cycle or 3 ps before edge k. Both are dropped, the data beat of the store is taken and
+  // discarded, and the snoop ready is low at edge k+2.
+  int unsigned directed_falls = 0;
+  int unsigned late_falls = 0;
+  int unsigned late_falls_closed = 0;
+
+  function automatic string taken_where(input int index);
+    if (index >= 0) begin
+      return $sformatf("taken at k+%0d", index);
+    end
+    return index == -2 ? "not taken by edge k+2" : "taken outside edges k and k+1";
+  endfunction
+
+  task automatic fall_around(input int unsigned take_edge, input bit just_before);
+    int unsigned waited;
+    link_quiet = 1'b1;
+    hold_data_beat = 1'b0;
+    waited = 0;
+    while (waited < 4) begin
+      @(posedge clk_host);
+      if (host_req_ready && host_snp_ready && !host_req_valid && !host_snp_valid && !data_beat_due) begin
+        waited++;
+      end else begin
+        waited = 0;
+      end
+    end
+    #(clock_ps / 2);
+    offer_store = 1'b1;
+    offer_snoop = 1'b1;
+    if (take_edge == 0) begin
+      @(posedge clk_host);
+      #(just_before ? clock_ps - 3 : clock_ps * 2 / 5);
+    end else begin
+      #(just_before ? clock_ps / 2 - 3 : clock_ps / 5);
+    end
+    rst_core_raw_n = 1'b0;
+    #1;
+    directed_falls++;
+
+    // edges k and k+1, then the readies that edge k+2 will see
+    repeat (2) @(posedge clk_host);
+    #1;
+    if (fall_late) begin
+      late_falls++;
+      if (!host_snp_ready) begin
+        late_falls_closed++;
+      end
+      @(posedge clk_host);
+      #1;
+    end
+    if (host_snp_ready || (host_req_ready && !data_beat_due)) begin
+      $error("readies req %b snp %b after edge k+1 of a core reset falling at %0t", host_req_ready, host_snp_ready, fall_ps);
+      errors++;
+    end
+    if (store_taken_index != int'(take_edge) || snoop_taken_index != int'(take_edge)) begin
+      $error("store header and snoop offered for edge k+%0d after rst_core_n fell at %0t: store %s, snoop %s", take_edge,
+             fall_ps, taken_where(store_taken_index), taken_where(snoop_taken_index));
+      errors++;
+    end
+    wait_for_data_beat();
+    if (data_beat_due) begin
+      $error("data beat of the store taken at edge k+%0d not taken while the port was closed", take_edge);
+      errors++;
+    end
+    store_taken_index = -1;
+    snoop_taken_index = -1;
+    repeat ($urandom_range(4, 12)) @(posedge clk_core);
+    rst_core_raw_n = 1'b1;
+    link_quiet = 1'b0;
+    expect_progress("core reset around a store header");
+  endtask
+
   initial begin
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("host_ps=%d", host_period));
     void'($value$plusargs("core_ps=%d", core_period));
+    clock_ps = 2 * (host_period / 2);
 
     #(time'(host_period) * 4 + time'(core_period) * 4);
     rst_host_raw_n = 1'b1;
@@ -753,6 +980,11 @@
       cut_store(round % 2 == 0);
     end
 
+    // a store header and a snoop taken at edge k or k+1, with the fall mid-cycle or just before edge k
+    for (int unsigned round = 0; round < 8; round++) begin
+      fall_around(round % 2, round / 2 % 2 == 1);
+    end
+
     // core and host resets in mid-traffic, and a request offered right after each
     for (int unsigned round = 0; round < 20; round++) begin
       always_ready = (round % 2 == 0);
@@ -767,8 +999,8 @@
       expect_progress("reset in traffic");
     end
 
-    // A core reset shorter than a core cycle is stretched by the synchronizers, so the port may see it end
-    // before the response FIFO's host end has seen the flush.
+    // A core reset shorter than a host cycle that no clk_host edge samples is not seen by the port, while
+    // the core end and the FIFOs still reset and flush.
     for (int unsigned round = 0; round < 8; round++) begin
       repeat ($urandom_range(20, 400)) @(posedge clk_host);
       #(host_period * 3 / 4);
@@ -806,7 +1038,15 @@
 
     $display("requests %0d stores %0d snoops %0d responses %0d beats %0d timed lines %0d cut data beats %0d flushes %0d",
              requests_checked, stores_checked, snoops_checked, responses_taken, beats_taken, lines_timed, cut_beats_taken, flushes);
-    if (errors == 0 && lines_timed > 100 && cut_beats_taken == 6 && stores_checked > 100 && snoops_checked > 100) begin
+    $display("taken at edge k and k+1 after rst_core_n fell: requests %0d %0d snoops %0d %0d, responses started %0d %0d",
+             requests_in_fall[0], requests_in_fall[1], snoops_in_fall[0], snoops_in_fall[1], responses_in_fall[0],
+             responses_in_fall[1]);
+    $display("dropped data beats %0d, directed falls %0d (%0d in the sampling window, %0d of them closed at k+2), resets no edge saw %0d",
+             dropped_data_beats, directed_falls, late_falls, late_falls_closed, unseen_resets);
+    $display("output checks %0d", output_checks);
+    if (errors == 0 && lines_timed > 100 && cut_beats_taken == 6 && stores_checked > 100 && snoops_checked > 100
+        && requests_in_fall[0] != 0 && requests_in_fall[1] != 0 && snoops_in_fall[0] != 0 && snoops_in_fall[1] != 0
+        && dropped_data_beats >= directed_falls) begin
       $display("HOST PORT TEST PASS");
     end else begin
       $display("HOST PORT TEST FAIL (%0d errors)", errors);
--- a/tests/mac_port_tb.sv
+++ b/tests/mac_port_tb.sv
@@ -45,30 +45,68 @@
     .rst_n       (core_rst_n)
   );
 
-  fmc_reset_sync u_core_reset_mac (
+  fmc_reset_edge_sync u_core_reset_mac (
     .clk         (clk_mac),
+    .rst_n       (mac_rst_n),
     .rst_async_n (rst_core_raw_n),
     .scan_mode   (1'b0),
-    .rst_n       (core_rst_mac_n)
+    .rst_edge_n  (core_rst_mac_n)
   );
 
-  // The port must start no rx frame from the first clk_mac edge after rst_core_n falls to the second edge
-  // after it rises. This model of that window is sampled before each edge.
+  // The port samples rst_core_n with two flops on clk_mac. It takes and starts frames as usual at edges k
+  // and k+1, k being the first edge after rst_core_n falls (and at k+2 when the fall comes inside the
+  // sampling window of edge k). From the next edge to the second edge after rst_core_n rises it must start
+  // no tx frame and take no new rx frame. The model is sampled before each edge.
+  localparam int unsigned SAMPLING_PS = 20;
+
+  int unsigned clock_ps;
   logic [1:0]  core_window = 2'b00;
   int unsigned core_epoch = 1;
+  int unsigned mac_edges = 0;
+  int unsigned fall_edge = 0;
+  bit          fall_late = 1'b0;
+  time         last_edge_ps = 0;
+  time         fall_ps = 0;
+  int unsigned unseen_resets = 0;
 
-  always @(posedge clk_mac or negedge rst_core_raw_n) begin
-    if (!rst_core_raw_n) begin
-      core_window <= 2'b00;
-    end else begin
-      core_window <= {core_window[0], 1'b1};
-    end
+  always @(posedge clk_mac) begin
+    core_window <= {core_window[0], rst_core_raw_n};
+    mac_edges   <= mac_edges + 1;
+    last_edge_ps = $time;
   end
 
   always @(negedge rst_core_raw_n) begin
     core_epoch++;
+    fall_edge = mac_edges;
+    fall_ps = $time;
+    fall_late = (last_edge_ps + clock_ps - $time) < SAMPLING_PS;
   end
 
+  always @(posedge rst_core_raw_n) begin
+    if (mac_edges == fall_edge) begin
+      unseen_resets++;
+    end
+  end
+
+  // edges since the fall, counted from 0 at edge k
+  function automatic int unsigned fall_index();
+    return mac_edges - fall_edge;
+  endfunction
+
+  // whether a transfer at this edge comes after rst_core_n fell and before the port closed
+  function automatic bit in_fall();
+    case (fall_index())
+      0: return !rst_core_raw_n;
+      1: return !core_window[0];
+      2: return fall_late && !core_window[1];
+      default: return 1'b0;
+    endcase
+  endfunction
+
+  function automatic bit port_closed();
+    return !core_window[1] && !(fall_late && fall_index() == 2);
+  endfunction
+
   logic         mac_tx_tvalid;
   logic         mac_tx_tready = 1'b0;
   logic [127:0] mac_tx_tdata;
@@ -219,6 +257,7 @@
     int unsigned flushes;
     int unsigned epoch;
     int unsigned clears;
+    bit          dropped;
   } frame_t;
 
   // core side of tx: whole frames into the FIFO
@@ -277,14 +316,21 @@
   bit          beat_shown = 1'b0;
   logic [127:0] shown_data;
   int unsigned shown_epoch = 0;
+  bit          loaded_in_fall = 1'b0;
+  int unsigned loaded_index = 0;
+  int unsigned tx_starts_in_fall [2] = '{0, 0};
+  int unsigned tx_ready_force = 0;
 
-  // a frame written before a core reset must not start once the port has seen that reset
+  // A frame written before a core reset must not start at an edge where the port has closed for that
+  // reset. One that starts at edge k or k+1 is finished.
   function automatic void check_start(input int unsigned id);
     foreach (tx_sent[i]) begin
       if (tx_sent[i].id == id) begin
         if (tx_sent[i].epoch < shown_epoch) begin
-          $error("tx frame %0d from before a core reset started at %0t", id, $time);
+          $error("tx frame %0d from before a core reset started at %0t, after the port had closed", id, $time);
           errors++;
+        end else if (tx_sent[i].epoch < core_epoch && loaded_in_fall && loaded_index < 2) begin
+          tx_starts_in_fall[loaded_index]++;
         end
         return;
       end
@@ -342,9 +388,17 @@
           end
         end
       end
-      mac_tx_tready <= ($urandom_range(99) < tx_ready_percent);
+      case (tx_ready_force)
+        1: mac_tx_tready <= 1'b0;
+        2: mac_tx_tready <= 1'b1;
+        default: mac_tx_tready <= ($urandom_range(99) < tx_ready_percent);
+      endcase
     end
-    shown_epoch = core_epoch;
+    if (port_closed()) begin
+      shown_epoch = core_epoch;
+    end
+    loaded_in_fall = in_fall();
+    loaded_index = fall_index();
   end
 
   // MAC side of rx: frames of 4 to 40 beats, some with a partial beat
@@ -359,6 +413,12 @@
   int unsigned rx_cut = 0;
   bit          rx_quiet = 1'b0;
 
+  // frames begun at edges k and k+1, and the offer of the directed cases
+  int unsigned rx_starts_in_fall [2] = '{0, 0};
+  int unsigned rx_dropped = 0;
+  bit          rx_offer = 1'b0;
+  int          rx_taken_index = -1;
+
   task automatic offer_rx_beat();
     mac_rx_tvalid <= 1'b1;
     mac_rx_tdata  <= frame_beat(x_frame.id, x_beat, x_frame.length);
@@ -376,15 +436,26 @@
     end else begin
       if (taken) begin
         if (x_beat == 0) begin
-          if (!core_window[1]) begin
-            $error("rx frame %0d started at %0t while the core was in reset", x_frame.id, $time);
+          if (port_closed()) begin
+            $error("rx frame %0d started at %0t, edge k+%0d after rst_core_n fell, while the port must refuse it",
+                   x_frame.id, $time, fall_index());
             rx_starts_in_reset++;
           end
           x_frame.flushes = rx_flushes_earlier[1];
+          x_frame.dropped = in_fall();
+          if (x_frame.dropped && fall_index() < 2) begin
+            rx_starts_in_fall[fall_index()]++;
+          end
+          if (rx_taken_index == -2) begin
+            rx_taken_index = x_frame.dropped ? int'(fall_index()) : -3;
+          end
         end
-        // the runt of an oversize frame is published as its 33rd beat arrives; a frame that met a flush is dropped
+        // The runt of an oversize frame is published as its 33rd beat arrives. A frame that met a flush, or
+        // that began after rst_core_n fell, is dropped.
         if ((x_beat == 32 && x_frame.length > 32) || (x_beat == x_frame.length - 1 && x_frame.length <= 32)) begin
-          if (x_frame.flushes == rx_flushes) begin
+          if (x_frame.dropped) begin
+            rx_dropped++;
+          end else if (x_frame.flushes == rx_flushes) begin
             x_frame.clears = rx_clears;
             rx_sent.push_back(x_frame);
           end else begin
@@ -398,7 +469,7 @@
         end
         mac_rx_tvalid <= 1'b0;
       end
-      if (!x_active && !rx_quiet && ($urandom_range(99) < 30)) begin
+      if (!x_active && (rx_offer || (!rx_quiet && ($urandom_range(99) < 30)))) begin
         roll = $urandom_range(99);
         x_frame.id = rx_next_id;
         rx_next_id++;
@@ -410,8 +481,12 @@
         x_beat = 0;
         x_active = 1'b1;
       end
-      if (x_active && (!mac_rx_tvalid || taken) && ($urandom_range(99) < rx_send_percent)) begin
+      if (x_active && (!mac_rx_tvalid || taken) && (rx_offer || ($urandom_range(99) < rx_send_percent))) begin
         offer_rx_beat();
+        if (rx_offer) begin
+          rx_offer = 1'b0;
+          rx_taken_index = -2;
+        end
       end
     end
   end
@@ -494,6 +569,53 @@
     end
   end
 
+  // Every port output changes only at a clk_mac edge. Each is sampled just after an edge, again just
+  // before the next, and 1 ps after rst_core_n falls. The asynchronous assertion of the port's own reset
+  // reaches the FIFO ends at once, so a cycle in which mac_rst_n moves is not compared.
+  logic [265:0] port_outputs;
+  logic [265:0] settled_outputs;
+  bit           outputs_watched = 1'b0;
+  bit           mac_reset_moved = 1'b0;
+  int unsigned  output_checks = 0;
+
+  assign port_outputs = {mac_rx_tready, mac_tx_tvalid, mac_tx_tlast, mac_tx_tdata, tx_rd_en, tx_rd_end, rx_wr_en,
+                         rx_wr_data, rx_wr_side, rx_wr_end, rx_wr_rewind};
+
+  function automatic void compare_outputs(input string when);
+    if (outputs_watched && !mac_reset_moved && port_outputs !== settled_outputs) begin
+      $error("port outputs changed %s, between clk_mac edges: rx_tready %b->%b tx_tvalid %b->%b", when,
+             settled_outputs[265], port_outputs[265], settled_outputs[264], port_outputs[264]);
+      errors++;
+    end
+    output_checks++;
+  endfunction
+
+  always @(mac_rst_n) begin
+    mac_reset_moved = 1'b1;
+  end
+
+  initial begin
+    wait (mac_rst_n);
+    forever begin
+      @(posedge clk_mac);
+      #1;
+      settled_outputs = port_outputs;
+      mac_reset_moved = 1'b0;
+      outputs_watched = 1'b1;
+      #(clock_ps - 2);
+      compare_outputs("before the next edge");
+    end
+  end
+
+  always @(negedge rst_core_raw_n) begin
+    time next_edge;
+    next_edge = last_edge_ps + clock_ps;
+    #1;
+    if ($time < next_edge - 1) begin
+      compare_outputs("1 ps after rst_core_n fell");
+    end
+  end
+
   // scenarios
   task automatic expect_progress(input string what);
     int unsigned start_tx;
@@ -512,12 +634,93 @@
     end
   endtask
 
+  function automatic string taken_where(input int index);
+    if (index >= 0) begin
+      return $sformatf("at k+%0d", index);
+    end
+    return index == -2 ? "not by edge k+2" : "outside edges k and k+1";
+  endfunction
+
+  // The last beat of a tx frame waits under tready low with the next frame fetched behind it, and the
+  // MAC is between rx frames. Then tready rises and an rx frame is offered, so that the port takes the
+  // last beat, starts the next tx frame and takes the first rx beat at edge k or k+1, with rst_core_n
+  // falling mid-cycle or 3 ps before edge k. The tx frame is finished, and the rx frame is taken to tlast
+  // and dropped.
+  int unsigned directed_falls = 0;
+  int unsigned late_falls = 0;
+
+  task automatic fall_around(input int unsigned take_edge, input bit just_before);
+    int unsigned held;
+    int unsigned waited;
+    int unsigned tx_before;
+    rx_quiet = 1'b1;
+    held = 0;
+    waited = 0;
+    while (held < 4 && waited < 20000) begin
+      @(posedge clk_mac);
+      #1;
+      if (mac_tx_tvalid && mac_tx_tlast && !mac_tx_tready && tx_rd_avail && !tx_rd_en && !x_active && mac_rx_tready) begin
+        held++;
+      end else begin
+        held = 0;
+      end
+      tx_ready_force = (mac_tx_tvalid && mac_tx_tlast) ? 1 : 0;
+      waited++;
+    end
+    if (held < 4) begin
+      $error("no tx frame end held with the next frame fetched within %0d cycles", waited);
+      errors++;
+    end
+    tx_before = tx_starts_in_fall[take_edge];
+    #(clock_ps / 2 - 1);
+    tx_ready_force = 2;
+    rx_offer = 1'b1;
+    if (take_edge == 0) begin
+      @(posedge clk_mac);
+      #(just_before ? clock_ps - 3 : clock_ps * 2 / 5);
+    end else begin
+      #(just_before ? clock_ps / 2 - 3 : clock_ps / 5);
+    end
+    rst_core_raw_n = 1'b0;
+    #1;
+    directed_falls++;
+    if (fall_late) begin
+      late_falls++;
+    end
+
+    // edges k to k+2, by which the tx start has been seen
+    repeat (3) @(posedge clk_mac);
+    #1;
+    if (tx_starts_in_fall[take_edge] == tx_before || rx_taken_index != int'(take_edge)) begin
+      $error("tx frame and rx frame set up for edge k+%0d after rst_core_n fell at %0t: tx %s, rx %s", take_edge, fall_ps,
+             tx_starts_in_fall[take_edge] == tx_before ? "not started there" : "started", taken_where(rx_taken_index));
+      errors++;
+    end
+    waited = 0;
+    while (((rx_taken_index >= 0 && x_active) || m_open) && waited < 200) begin
+      @(posedge clk_mac);
+      waited++;
+    end
+    if ((rx_taken_index >= 0 && x_active) || m_open) begin
+      $error("rx frame or tx frame begun at edge k+%0d not finished while the core was in reset (rx %b tx %b)", take_edge,
+             x_active, m_open);
+      errors++;
+    end
+    rx_taken_index = -1;
+    tx_ready_force = 0;
+    rx_quiet = 1'b0;
+    repeat ($urandom_range(4, 12)) @(posedge clk_core);
+    rst_core_raw_n = 1'b1;
+    expect_progress("core reset around frame starts");
+  endtask
+
   initial begin
     int unsigned cycles;
     int unsigned cut_id;
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("mac_ps=%d", mac_period));
     void'($value$plusargs("core_ps=%d", core_period));
+    clock_ps = 2 * (mac_period / 2);
 
     #(time'(mac_period) * 4 + time'(core_period) * 4);
     rst_mac_raw_n = 1'b1;
@@ -551,6 +754,11 @@
       expect_progress("core reset");
     end
 
+    // tx and rx frames begun at edge k or k+1, with the fall mid-cycle or just before edge k
+    for (int unsigned round = 0; round < 8; round++) begin
+      fall_around(round % 2, round / 2 % 2 == 1);
+    end
+
     // MAC and core resets at random points
     for (int unsigned round = 0; round < 30; round++) begin
       repeat ($urandom_range(20, 800)) @(posedge clk_mac);
@@ -568,8 +776,8 @@
       expect_progress("random reset");
     end
 
-    // A core reset shorter than a core cycle is stretched by the synchronizers, so the port may see it end
-    // before the tx FIFO's MAC end has seen the flush.
+    // A core reset shorter than a MAC cycle that no clk_mac edge samples is not seen by the port, while
+    // the core end and the FIFOs still reset and flush.
     for (int unsigned round = 0; round < 12; round++) begin
       repeat ($urandom_range(20, 800)) @(posedge clk_mac);
       #(mac_period * 3 / 4);
@@ -604,7 +812,12 @@
 
     $display("tx frames %0d, rx frames %0d with %0d runts (%0d oversize sent), rx frames cut %0d, flushes tx %0d rx %0d",
              tx_frames, rx_frames, runts, rx_oversize_sent, rx_cut, tx_flushes, rx_flushes);
-    if (errors == 0 && tx_frames > 500 && rx_frames > 500 && runts > 20) begin
+    $display("begun at edge k and k+1 after rst_core_n fell: tx frames %0d %0d, rx frames %0d %0d, rx frames dropped %0d",
+             tx_starts_in_fall[0], tx_starts_in_fall[1], rx_starts_in_fall[0], rx_starts_in_fall[1], rx_dropped);
+    $display("directed falls %0d (%0d in the sampling window), resets no edge saw %0d, output checks %0d", directed_falls,
+             late_falls, unseen_resets, output_checks);
+    if (errors == 0 && tx_frames > 500 && rx_frames > 500 && runts > 20 && tx_starts_in_fall[0] != 0
+        && tx_starts_in_fall[1] != 0 && rx_starts_in_fall[0] != 0 && rx_starts_in_fall[1] != 0) begin
       $display("MAC PORT TEST PASS");
     end else begin
       $display("MAC PORT TEST FAIL (%0d errors)", errors);
--- a/tests/tests.mk
+++ b/tests/tests.mk
@@ -38,10 +38,10 @@
 $(EDGE_BUILD)/fifo_tb/Vfifo_tb: $(EDGE_FIFO_FILES) tests/fifo_tb.sv
 	$(EDGE_VERILATE) --top-module fifo_tb --Mdir $(@D) -o $(@F) $^
 
-$(EDGE_BUILD)/host_port_tb/Vhost_port_tb: $(EDGE_FIFO_FILES) rtl/fmc_clock_gate.sv rtl/fmc_host_port.sv tests/host_port_tb.sv
+$(EDGE_BUILD)/host_port_tb/Vhost_port_tb: $(EDGE_FIFO_FILES) rtl/fmc_reset_edge_sync.sv rtl/fmc_clock_gate.sv rtl/fmc_host_port.sv tests/host_port_tb.sv
 	$(EDGE_VERILATE) --top-module host_port_tb --Mdir $(@D) -o $(@F) $^ $(EDGE_CELL_MODELS)
 
-$(EDGE_BUILD)/mac_port_tb/Vmac_port_tb: $(EDGE_FIFO_FILES) rtl/fmc_clock_gate.sv rtl/fmc_mac_port.sv tests/mac_port_tb.sv
+$(EDGE_BUILD)/mac_port_tb/Vmac_port_tb: $(EDGE_FIFO_FILES) rtl/fmc_reset_edge_sync.sv rtl/fmc_clock_gate.sv rtl/fmc_mac_port.sv tests/mac_port_tb.sv
 	$(EDGE_VERILATE) --top-module mac_port_tb --Mdir $(@D) -o $(@F) $^ $(EDGE_CELL_MODELS)
 
 $(EDGE_BUILD)/clock_cells_tb/Vclock_cells_tb: rtl/fmc_clock_gate.sv rtl/fmc_clock_mux.sv tests/clock_cells_tb.sv
