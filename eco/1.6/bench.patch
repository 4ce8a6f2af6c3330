--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -6,7 +6,7 @@
 
 BENCH_FILES := model/fmc_model.sv tb/fmc_tb_pkg.sv tb/fmc_host_agent.sv tb/fmc_server.sv tb/marostica_fmc_tb.sv
 BENCH_INCLUDES := tb/fmc_tests.svh tb/fmc_cases.svh tb/fmc_rsp_room.svh tb/fmc_core_reset_tx_held.svh \
-  tb/fmc_snoop_order.svh tb/fmc_expiry_race.svh tb/fmc_stale_after_reset.svh
+  tb/fmc_snoop_order.svh tb/fmc_expiry_race.svh tb/fmc_stale_after_reset.svh tb/fmc_session_return.svh
 BENCH_RUNS := hits misses stores snoops timeouts config full reset_host reset_mac reset_core reset_all workload
 
 # the design's own file list, with the macro models that it does not already name
--- a/tb/fmc_server.sv
+++ b/tb/fmc_server.sv
@@ -291,7 +291,7 @@
 
   function automatic frame config_frame(logic [15:0] new_session, bit enable, int tick, int timeout,
                                         logic [47:0] new_slice_mac, logic [47:0] new_server_mac,
-                                        logic [15:0] new_ethertype);
+                                        logic [15:0] new_ethertype, bit acknowledge = 0);
     frame item = new(4);
     item.header(slice_mac, server_mac, ethertype, FRAME_CONFIG);
     item.put(16, 2, new_session);
@@ -300,7 +300,7 @@
     item.put(44, 2, new_ethertype);
     item.put(46, 2, 64'(tick));
     item.put(48, 1, 64'(timeout));
-    item.put(49, 1, 64'(enable));
+    item.put(49, 1, {62'b0, acknowledge, enable});
     item.label = "configuration";
     return item;
   endfunction
@@ -692,7 +692,7 @@
       stale_since_config = 0;
       bad_since_config = 0;
       if (item.get(16, 2) != 0) begin
-        if (slice_session != 0 && item.get(16, 2) != slice_session)
+        if (item.bytes[49][1])
           restarting = 0;
         slice_session = item.get(16, 2);
         session_change_ps = now;
@@ -760,10 +760,30 @@
     end
   end
 
+  // Sessions of the configuration frames sent so far, and those sent before the last frame with restart
+  // acknowledge. Frames that break the receive rules and session 0 are never applied, so they are left out.
+  bit sessions_sent[logic [15:0]];
+  bit sessions_retired[logic [15:0]];
+
+  function automatic void check_config_session(frame item);
+    logic [15:0] value = item.get(16, 2);
+    if (item.kind() != FRAME_CONFIG || item.bad || value == 0)
+      return;
+    if (item.bytes[49][1]) begin
+      if (sessions_sent.exists(value))
+        scoreboard.fail($sformatf("bench server sends restart acknowledge with session %04h, which it has sent before", value));
+      sessions_retired = sessions_sent;
+    end else if (sessions_retired.exists(value)) begin
+      scoreboard.fail($sformatf("bench server sends session %04h, which it sent before its last restart acknowledge", value));
+    end
+    sessions_sent[value] = 1;
+  endfunction
+
   // the server answers within 16 timeout periods, so that no answer can match a later use of its entry
   function automatic void start_frame();
     longint period;
     current_rx = schedule.pop_front();
+    check_config_session(current_rx);
     period = scoreboard.period_ps < current_rx.period_ps ? scoreboard.period_ps : current_rx.period_ps;
     if (current_rx.answer && current_rx.period_ps > 0 && $time - current_rx.request_ps > 16 * period)
       scoreboard.fail($sformatf("bench server answers the frame of %0t ps for line %011h after %0d ns, past 16 timeout periods of %0d ns",
--- a/tb/fmc_session_return.svh
+++ b/tb/fmc_session_return.svh
@@ -0,0 +1,233 @@
+  // a change of session and back in flight across a core reset
+
+  // a request frame that the network held reaches the server now
+  function automatic void release_network_frame(frame item, bit stale);
+    frame keep_back[$];
+    foreach (u_server.network[i])
+      if (u_server.network[i] != item)
+        keep_back.push_back(u_server.network[i]);
+    u_server.network = keep_back;
+    if (item.has_store)
+      scoreboard.execute_write(item.store, $time);
+    item.stale = stale;
+    item.good_answer = !stale;
+    u_server.send(item);
+  endfunction
+
+  task automatic wait_network(int count, longint limit = 5_000_000);
+    longint start = $time;
+    while (u_server.network.size() < count) begin
+      host_cycles(2);
+      if ($time - start > limit) begin
+        fail($sformatf("only %0d of %0d request frames held in the network after %0d ns", u_server.network.size(), count,
+                       limit / 1000));
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_delivered(frame item, string name, longint limit = 5_000_000);
+    longint start = $time;
+    while (!item.delivered) begin
+      @(posedge clk_mac);
+      if ($time - start > limit) begin
+        fail($sformatf("session return: %s not taken by the slice within %0d ns", name, limit / 1000));
+        return;
+      end
+    end
+  endtask
+
+  // The first request of the round takes entry 0 at generation 0, and so does the first one after the
+  // restart. Frames A (a new session) and B (the session in use again) were sent before the server knew of
+  // the reset and arrive right after the release. The server answers the restarted reply to A with a frame
+  // with restart acknowledge 1 to 2 us later. Frames from the server keep their order, so an answer that it
+  // sent before the restarted reply reached it comes ahead of that frame. In the first variant the answer
+  // from before the reset arrives during the restart, once the new request has been refused or has sent its
+  // frame. In the second the server executes the old request only after the frame with acknowledge, and
+  // its answer arrives while the new request waits for its own.
+  task automatic session_return_round(bit store, bit late_execute);
+    line_addr_t line = fresh_line();
+    logic [15:0] session = u_server.session;
+    logic [15:0] detour = new_session();
+    logic [15:0] fresh;
+    string name = "load";
+    string when = "in the restart";
+    host_request first;
+    host_request second;
+    host_request again;
+    host_request snoop;
+    host_request last;
+    frame old_answer;
+    frame new_answer;
+    frame detour_frame;
+    frame return_frame;
+    frame acknowledge_frame;
+    config_reply reply;
+    bit restarting;
+    bit refused = 0;
+    int frames_before;
+    longint restarted_ps;
+    longint acknowledge_ps;
+    longint start;
+
+    if (store)
+      name = "store";
+    if (late_execute)
+      when = "after the acknowledge";
+
+    // the request from before the reset
+    if (store && late_execute) begin
+      u_server.line_fate[line] = FATE_NETWORK;
+      first = store_line(line);
+      wait_network(u_server.network.size() + 1);
+      old_answer = u_server.network[u_server.network.size() - 1];
+    end else begin
+      u_server.line_fate[line] = FATE_HOLD;
+      first = store ? store_line(line) : load_line(line);
+      wait_held(u_server.held.size() + 1);
+      old_answer = u_server.held[u_server.held.size() - 1];
+    end
+    u_server.line_fate.delete(line);
+
+    detour_frame = u_server.config_frame(detour, 1, tick_cycles, timeout_ticks, u_server.slice_mac, u_server.server_mac,
+                                         u_server.ethertype);
+    return_frame = u_server.config_frame(session, 1, tick_cycles, timeout_ticks, u_server.slice_mac, u_server.server_mac,
+                                         u_server.ethertype);
+    host_cycles(20);
+    pulse_resets(0, 1, 0, 2, 3, 2);
+    u_server.send(detour_frame);
+    u_server.send(return_frame);
+    configure_once(detour_frame, detour, 1, tick_cycles, timeout_ticks, 1, 0, 0, 0, 0, 0, restarting);
+    restarted_ps = u_server.replies[u_server.replies.size() - 1].seen_ps;
+    configure_once(return_frame, session, 1, tick_cycles, timeout_ticks, 1, 0, 0, 0, 0, 0, restarting);
+    reply = u_server.replies[u_server.replies.size() - 1];
+    if (!reply.flags[0] || reply.flags[1])
+      fail($sformatf("session return: reply flags %0d to the frame back to session %04h without acknowledge, expected 1",
+                     reply.flags, session));
+
+    fresh = new_session();
+    acknowledge_frame = u_server.config_frame(fresh, 1, tick_cycles, timeout_ticks, u_server.slice_mac, u_server.server_mac,
+                                              u_server.ethertype, 1);
+    acknowledge_ps = restarted_ps + longint'(rng_range(1000, 2000)) * 1000;
+
+    if (late_execute) begin
+      u_server.send(acknowledge_frame, acknowledge_ps);
+      configure_once(acknowledge_frame, fresh, 1, tick_cycles, timeout_ticks, 1, 0, 0, 0, 0, 1, restarting);
+    end
+
+    // the link controller snoops the line, the other agent writes it, and the request is made again
+    if (!store) begin
+      snoop = u_host.snoop(line_to_address(line));
+      wait_answered(snoop, 5_000_000);
+      if (snoop.accepted)
+        scoreboard.other_write(snoop.record, random_line_data(), $time);
+    end
+    frames_before = store ? u_server.write_frames : u_server.read_frames;
+    u_server.line_fate[line] = store ? FATE_NETWORK : FATE_HOLD;
+    second = store ? store_line(line, late_execute) : load_line(line, late_execute);
+
+    if (late_execute) begin
+      if (store) begin
+        wait_network(u_server.network.size() + 1);
+        new_answer = u_server.network[u_server.network.size() - 1];
+        release_network_frame(old_answer, 1);
+      end else begin
+        wait_held(u_server.held.size() + 1);
+        new_answer = u_server.held[u_server.held.size() - 1];
+        old_answer.stale = 1;
+        old_answer.good_answer = 0;
+        u_server.release_held_frame(old_answer);
+      end
+      wait_delivered(old_answer, "the answer from before the reset");
+      host_cycles(300);
+      if (second.accepted && second.record.state == ANSWERED)
+        fail($sformatf("session return: the %s made after the restart was answered before the server answered it", name));
+      if (new_answer.entry != old_answer.entry || new_answer.generation() != old_answer.generation())
+        $display("[%0t ps] session return: entry %0d generation %0d after the restart, %0d generation %0d before it",
+                 $time, new_answer.entry, new_answer.generation(), old_answer.entry, old_answer.generation());
+      if (store) begin
+        release_network_frame(new_answer, 0);
+      end else begin
+        u_server.release_held_frame(new_answer);
+      end
+      u_server.line_fate.delete(line);
+      wait_answered(second);
+      again = second;
+    end else begin
+      // a refusal, or the new request's frame on its way to the server
+      start = $time;
+      while (!(second.accepted && second.record.state != PENDING)
+             && (store ? u_server.write_frames : u_server.read_frames) == frames_before && $time - start < 3_000_000)
+        host_cycles(1);
+      wait_ps(longint'(rng_range(20, 150)) * 1000);
+      old_answer.stale = 1;
+      old_answer.good_answer = 0;
+      u_server.release_held_frame(old_answer);
+      wait_delivered(old_answer, "the answer from before the reset");
+
+      // the server's answers to what it took after the reset follow the earlier ones
+      u_server.line_fate.delete(line);
+      u_server.release_held_line(line);
+      u_server.release_network();
+      if (acknowledge_ps < $time + 20_000)
+        acknowledge_ps = $time + 20_000;
+      u_server.send(acknowledge_frame, acknowledge_ps);
+      configure_once(acknowledge_frame, fresh, 1, tick_cycles, timeout_ticks, 1, 0, 0, 0, 0, 1, restarting);
+      reply = u_server.replies[u_server.replies.size() - 1];
+      if (reply.stale != 1)
+        fail($sformatf("session return: stale count %0d once the %s answer from before the reset has arrived, expected 1",
+                       reply.stale, name));
+
+      // a link controller makes a refused request again once the slice is active
+      wait_answered(second);
+      again = second;
+      if (second.accepted && second.record.state == ANSWERED && second.record.answered_error) begin
+        refused = 1;
+        again = store ? store_line(line, 1) : load_line(line, 1);
+        wait_answered(again);
+      end
+    end
+
+    if (again.accepted && again.record.state == ANSWERED && !again.record.answered_error) begin
+      if (!store && again.record.answer_data != scoreboard.current_value(line))
+        fail($sformatf("session return: the load made after the restart returned beat 0 %032h, not the line the other agent wrote",
+                       again.record.answer_data[127:0]));
+      if (store && !again.record.executed)
+        fail("session return: the store made after the restart was answered before the server executed its write");
+    end
+    if (late_execute) begin
+      int stale;
+      int bad;
+      read_counts(stale, bad);
+      if (stale != 1)
+        fail($sformatf("session return: stale count %0d once the %s answer from before the reset has arrived, expected 1",
+                       stale, name));
+    end
+    if (refused)
+      when = {when, ", the new request refused once"};
+    $display("[%0t ps] session return: %s answer of entry %0d generation %0d, session %04h, taken %0d ns after the restarted reply, %s",
+             $time, name, old_answer.entry, old_answer.generation(), session, (old_answer.first_beat_ps - restarted_ps) / 1000,
+             when);
+
+    u_server.line_fate.delete(line);
+    u_server.release_held_line(line);
+    u_server.release_network();
+    wait_quiet();
+    last = load_line(line, 1);
+    wait_quiet();
+    check_line(last, scoreboard.current_value(line), "session return", "the load after the restart");
+  endtask
+
+  task automatic test_session_return();
+    limit_ps = $time + 80_000_000;
+    begin_test();
+    for (int round = 0; round < 6; round++) begin
+      if (round > 0) begin
+        wait_quiet();
+        pulse_resets(0, 1, 0);
+        core_cycles(300);
+        configure(new_session(), 1, tick_cycles, timeout_ticks);
+      end
+      session_return_round(round % 2, round / 2 == 1);
+    end
+  endtask
--- a/tb/fmc_stale_after_reset.svh
+++ b/tb/fmc_stale_after_reset.svh
@@ -29,7 +29,7 @@
     host_cycles(20);
     pulse_resets(0, 1, 0, 2, rng_range(2, 10), 2);
     u_server.send(early, $time + arrival_ps);
-    configure_once(early, session, 1, tick_cycles, timeout_ticks, 1, 0, 0, 0, 0, restarting);
+    configure_once(early, session, 1, tick_cycles, timeout_ticks, 1, 0, 0, 0, 0, 0, restarting);
     reply = u_server.replies[u_server.replies.size() - 1];
 
     // the other agent writes the line, and the link controller asks for it again at once
--- a/tb/marostica_fmc_tb.sv
+++ b/tb/marostica_fmc_tb.sv
@@ -237,24 +237,23 @@
 
   // configuration
 
-  // After a core reset the slice stays not active until a configuration changes the session that it holds,
-  // and the first one only sets it. So a reply with the restarted flag is answered at once with a session
-  // that no frame has used.
+  // After a core reset the slice stays not active until it applies a frame with restart acknowledge. So a
+  // reply with the restarted flag is answered at once by such a frame, with a session that no frame has used.
   task automatic configure(logic [15:0] session, bit enable, int tick, int timeout, bit check_counts = 1,
                            bit broadcast = 0, logic [47:0] slice_mac = 0, logic [47:0] server_mac = 0,
                            logic [15:0] ethertype = 0);
     bit restarting;
-    configure_once(null, session, enable, tick, timeout, check_counts, broadcast, slice_mac, server_mac, ethertype,
+    configure_once(null, session, enable, tick, timeout, check_counts, broadcast, slice_mac, server_mac, ethertype, 0,
                    restarting);
     if (restarting)
       configure_once(null, new_session(), enable, tick, timeout, check_counts, broadcast, slice_mac, server_mac,
-                     ethertype, restarting);
+                     ethertype, 1, restarting);
   endtask
 
   // one configuration frame and its reply; a frame passed in has been sent already by the caller
   task automatic configure_once(frame sent, logic [15:0] session, bit enable, int tick, int timeout, bit check_counts,
                                 bit broadcast, logic [47:0] slice_mac, logic [47:0] server_mac, logic [15:0] ethertype,
-                                output bit restarting);
+                                bit acknowledge, output bit restarting);
     frame item = sent;
     config_reply reply;
     int count = u_server.replies.size();
@@ -271,13 +270,15 @@
       server_mac = u_server.server_mac;
     if (ethertype == 0)
       ethertype = u_server.ethertype;
-    restart_ends = restart_due && accepted && session_set && session != u_server.session;
+    if (item != null)
+      acknowledge = item.bytes[49][1];
+    restart_ends = restart_due && accepted && acknowledge;
     restarted_after = restart_due && !restart_ends;
     active_after = restarted_after ? 0 : accepted ? enable : slice_active;
     if (!active_after)
       scoreboard.set_inactive($time);
     if (item == null) begin
-      item = u_server.config_frame(session, enable, tick, timeout, slice_mac, server_mac, ethertype);
+      item = u_server.config_frame(session, enable, tick, timeout, slice_mac, server_mac, ethertype, acknowledge);
       if (broadcast)
         item.put(0, 6, BROADCAST);
       u_server.send(item);
@@ -298,6 +299,11 @@
         item = item.duplicate();
         item.answer = 0;
         item.stale = 0;
+        // a lost frame with restart acknowledge goes again under a session never sent
+        if (acknowledge) begin
+          session = new_session();
+          item.put(16, 2, session);
+        end
         u_server.send(item);
       end
     end
@@ -656,6 +662,7 @@
   `include "fmc_snoop_order.svh"
   `include "fmc_expiry_race.svh"
   `include "fmc_stale_after_reset.svh"
+  `include "fmc_session_return.svh"
 
   bit started = 0;
 
@@ -753,6 +760,7 @@
       if (test_name == "reset_core") begin
         test_core_reset_tx_held();
         test_stale_after_reset();
+        test_session_return();
       end
       finish_run();
     end
