--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -5,7 +5,8 @@
 BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)
 
 BENCH_FILES := model/fmc_model.sv tb/fmc_tb_pkg.sv tb/fmc_host_agent.sv tb/fmc_server.sv tb/marostica_fmc_tb.sv
-BENCH_INCLUDES := tb/fmc_tests.svh tb/fmc_cases.svh
+BENCH_INCLUDES := tb/fmc_tests.svh tb/fmc_cases.svh tb/fmc_rsp_room.svh tb/fmc_core_reset_tx_held.svh \
+  tb/fmc_snoop_order.svh tb/fmc_expiry_race.svh tb/fmc_stale_after_reset.svh
 BENCH_RUNS := hits misses stores snoops timeouts config full reset_host reset_mac reset_core reset_all workload
 
 # the design's own file list, with the macro models that it does not already name
--- a/tb/fmc_core_reset_tx_held.svh
+++ b/tb/fmc_core_reset_tx_held.svh
@@ -0,0 +1,115 @@
+  // a core reset while the MAC holds mac_tx_tready low in a read frame
+
+  // The reset comes after "beat" beats of the frame were taken, and the MAC takes beats again only
+  // resume_ps after the release. The configuration that follows the release waits for its reply until
+  // then, and the slice becomes active only with the second one.
+  task automatic core_reset_tx_held_round(int beat, int core_edges, longint resume_ps);
+    line_addr_t misses[$];
+    line_addr_t lines[$];
+    host_request early[$];
+    host_request loads[$];
+    host_request store;
+    line_addr_t store_target = fresh_line();
+    int started;
+    int reads_before = 0;
+    int reads_after = 0;
+    int refused = 0;
+    int replies_before;
+    longint start;
+
+    wait_quiet();
+    for (int i = 0; i < 3; i++) begin
+      misses.push_back(fresh_line());
+      u_server.line_fate[misses[i]] = FATE_DROP;
+    end
+    started = u_server.tx_frames_started;
+    if (beat == 0)
+      u_server.tx_ready_hold_low = 1;
+    foreach (misses[i])
+      void'(load_line(misses[i]));
+    start = $time;
+    if (beat == 0) begin
+      while (!mac_tx_tvalid && $time - start < 20_000_000)
+        @(posedge clk_mac);
+    end else begin
+      while (u_server.tx_frames_started == started && $time - start < 20_000_000) begin
+        @(posedge clk_mac);
+        #1;
+      end
+      repeat (beat - 1)
+        @(posedge clk_mac);
+      #1;
+      u_server.tx_ready_hold_low = 1;
+    end
+    if ($time - start >= 20_000_000)
+      fail("core reset with tx held: no read frame on mac_tx within 20 us");
+    host_cycles(rng_range(20, 200));
+    foreach (misses[i])
+      reads_before += scoreboard.read_frame_count(misses[i]);
+
+    pulse_resets(0, 1, 0, 2, core_edges, 2);
+    replies_before = u_server.replies.size();
+    fork
+      begin
+        wait_ps(release_core_ps + resume_ps - $time);
+        u_server.tx_ready_hold_low = 0;
+      end
+      begin
+        wait_ps(40_000);
+        for (int i = 0; i < 3; i++)
+          early.push_back(load_line(fresh_line()));
+      end
+      configure(new_session(), 1, tick_cycles, timeout_ticks);
+    join
+    if (u_server.replies.size() != replies_before + 2)
+      fail($sformatf("core reset with tx held: %0d replies to the two configuration frames after the release",
+                     u_server.replies.size() - replies_before));
+
+    wait_ps(40_000);
+    for (int i = 0; i < 3; i++) begin
+      lines.push_back(fresh_line());
+      loads.push_back(load_line(lines[i], 1));
+    end
+    store = store_line(store_target, 1);
+    foreach (loads[i])
+      wait_answered(loads[i]);
+    wait_answered(store);
+    wait_quiet();
+
+    // the frame held at the reset finished, and the frames after the window left
+    foreach (misses[i]) begin
+      reads_after += scoreboard.read_frame_count(misses[i]);
+      u_server.line_fate.delete(misses[i]);
+    end
+    if (reads_after != reads_before + 1)
+      fail($sformatf("core reset with tx held: %0d read frames of the misses in flight left after the reset, expected the held one",
+                     reads_after - reads_before));
+    foreach (lines[i])
+      check_count(lines[i], 1, "core reset with tx held", "a load taken once the slice was active again");
+    if (!u_server.write_frame_ps.exists(store_target))
+      fail("core reset with tx held: the store taken once the slice was active again sent no write frame");
+
+    // loads taken before the second configuration get their line or are refused at once
+    foreach (early[i])
+      if (early[i].accepted && early[i].record.state == ANSWERED && early[i].record.answered_error) begin
+        if (early[i].record.answer_ps - early[i].record.accept_ps > 1_000_000)
+          fail($sformatf("core reset with tx held: %s answered with an error after %0d ns, neither refused nor filled",
+                         early[i].record.describe(), (early[i].record.answer_ps - early[i].record.accept_ps) / 1000));
+        else
+          refused++;
+      end
+    $display("[%0t ps] core reset with tx held: reset of %0d cycles after %0d beats, MAC held for %0d ns after the release, %0d of 3 early loads refused",
+             $time, core_edges, beat, resume_ps / 1000, refused);
+  endtask
+
+  task automatic test_core_reset_tx_held();
+    limit_ps = $time + 100_000_000;
+    begin_test(256, 8);
+    u_server.delay_min_ps = 60_000;
+    u_server.delay_max_ps = 150_000;
+    for (int round = 0; round < 10; round++) begin
+      int edges = round == 0 ? 2 : round == 1 ? 22 : rng_range(2, 22);
+      longint resume = round == 0 ? 100_000 : round == 1 ? 600_000 : longint'(rng_range(100, 600)) * 1000;
+      core_reset_tx_held_round(round % 4, edges, resume);
+    end
+  endtask
--- a/tb/fmc_expiry_race.svh
+++ b/tb/fmc_expiry_race.svh
@@ -0,0 +1,88 @@
+  // one request at a time to a new line, whose answer comes after the given delay at the server. Either
+  // the answer is used and the stale count stays, or the entry's timeout answers and the stale count
+  // rises by one. Which of the two happens near the end of the entry is free.
+  int race_stale = 0;
+  int race_cases = 0;
+  int race_timeouts = 0;
+  int race_wrong = 0;
+  longint race_grid_ps = 0;
+  longint race_tick_ps = 0;
+
+  task automatic race_request(bit store, longint delay, output bit timed_out);
+    line_addr_t line = fresh_line();
+    host_request item;
+    int stale;
+    int bad;
+
+    // Each request is offered at one phase of the tick, so that the end of its entry moves with the
+    // delay alone, give or take the clock crossings. Otherwise the tick in progress would shift it.
+    wait_ps(race_tick_ps - ($time - race_grid_ps) % race_tick_ps);
+    u_server.line_delay[line] = delay;
+    u_server.race_lines[line] = 1;
+    item = store ? store_line(line) : load_line(line);
+    wait_answered(item);
+    wait_quiet();
+    read_counts(stale, bad);
+    u_server.line_delay.delete(line);
+    u_server.race_lines.delete(line);
+    timed_out = item.accepted && item.record.answered_error;
+    race_cases++;
+    if (timed_out)
+      race_timeouts++;
+    if (stale != race_stale + (timed_out ? 1 : 0)) begin
+      race_wrong++;
+      fail($sformatf("expiry race: %s answered %s, answer sent %0d ps after the request frame, stale count %0d -> %0d",
+                     item.accepted ? item.record.describe() : "request", timed_out ? "by its timeout" : "with its data",
+                     delay, race_stale, stale));
+    end
+    race_stale = stale;
+  endtask
+
+  // the end of the entry is first found by halving, then answers are swept across it in steps of 400 ps
+  task automatic race_sweep(bit store, int tick, int timeout, int steps);
+    longint early = 0;
+    longint late = longint'(timeout) * tick * CORE_PS;
+    longint start;
+    bit timed_out;
+    int bad;
+    int cases_before;
+    int timeouts_before;
+    int wrong_before = race_wrong;
+    configure(u_server.session, 1, tick, timeout);
+    core_cycles(1100);
+    race_grid_ps = $time;
+    race_tick_ps = longint'(tick) * CORE_PS;
+    read_counts(race_stale, bad);
+
+    while (late - early > 2_000) begin
+      longint middle = (early + late) / 2;
+      race_request(store, middle, timed_out);
+      if (timed_out)
+        late = middle;
+      else
+        early = middle;
+    end
+
+    start = (early + late) / 2 - steps / 2 * 400;
+    if (start < 0)
+      start = 0;
+    cases_before = race_cases;
+    timeouts_before = race_timeouts;
+    for (int step = 0; step < steps; step++)
+      race_request(store, start + step * 400, timed_out);
+    $display("[%0t ps] expiry race, %0s, tick %0d, timeout %0d: %0d answers at %0d to %0d ps, %0d timed out, %0d wrong stale counts with the halving",
+             $time, store ? "stores" : "loads", tick, timeout, race_cases - cases_before, start, start + (steps - 1) * 400,
+             race_timeouts - timeouts_before, race_wrong - wrong_before);
+    if (race_timeouts == timeouts_before || race_timeouts - timeouts_before == race_cases - cases_before)
+      fail($sformatf("expiry race: the sweep at tick %0d, timeout %0d did not cross the end of the entries", tick, timeout));
+  endtask
+
+  task automatic test_expiry_race();
+    limit_ps = $time + 300_000_000;
+    begin_test();
+    race_sweep(0, 4, 40, 24);
+    race_sweep(0, 13, 44, 24);
+    race_sweep(1, 5, 47, 24);
+    $display("[%0t ps] expiry race: %0d cases, %0d timed out, %0d with a wrong stale count", $time, race_cases, race_timeouts,
+             race_wrong);
+  endtask
--- a/tb/fmc_host_agent.sv
+++ b/tb/fmc_host_agent.sv
@@ -27,6 +27,7 @@
   int ready_percent = 100;
   bit ready_hold_low = 0;
   int data_beat_delay = 0;
+  bit snoop_past_offer = 0;
 
   // while the slice is held in scan mode its handshakes mean nothing
   bit frozen = 0;
@@ -360,7 +361,7 @@
   endfunction
 
   function automatic void start_snoop();
-    if (load_in_offer(snoop_queue[0].line()))
+    if (!snoop_past_offer && load_in_offer(snoop_queue[0].line()))
       return;
     current_snoop = snoop_queue.pop_front();
     snoop_busy = 1;
--- a/tb/fmc_rsp_room.svh
+++ b/tb/fmc_rsp_room.svh
@@ -0,0 +1,172 @@
+  // response beats in the order that the host port gave them
+  typedef struct {
+    longint at;
+    logic [7:0] tag;
+    logic [1:0] kind;
+    bit error;
+    bit last;
+    logic [127:0] data;
+  } taken_beat_t;
+
+  bit beat_log_on = 0;
+  taken_beat_t taken_beats[$];
+
+  always @(posedge clk_host) begin
+    if (beat_log_on && rst_host_n && host_rsp_valid && host_rsp_ready)
+      taken_beats.push_back('{$time, host_rsp_tag, host_rsp_kind, host_rsp_error, host_rsp_last, host_rsp_data});
+  end
+
+  function automatic int answer_kind(request_kind_t kind);
+    case (kind)
+      KIND_STORE: return 1;
+      KIND_SNOOP: return 2;
+      default: return 0;
+    endcase
+  endfunction
+
+  // the open request of the channel that a beat with this tag and kind answers
+  function automatic int open_request(host_request items[$], bit answered[int], taken_beat_t seen);
+    int found = -1;
+    foreach (items[i]) begin
+      request_record record = items[i].record;
+      if (!items[i].accepted || answered.exists(i))
+        continue;
+      if (record.tag != seen.tag || (record.kind == KIND_SNOOP) != (seen.kind == 2'd2) || record.accept_ps >= seen.at)
+        continue;
+      if (found < 0 || record.accept_ps < items[found].record.accept_ps)
+        found = i;
+    end
+    return found;
+  endfunction
+
+  // Every load that is not refused is answered by exactly four beats in a row, beat k holding bytes 16k
+  // to 16k+15 of its line with last on beat 3 only. One-beat answers stand between lines. Every request
+  // is answered once. The loads of these runs are to lines that nothing writes.
+  function automatic void check_taken_beats(host_request items[$], string phase);
+    bit answered[int];
+    int line_item = -1;
+    int beat = 0;
+    int lines = 0;
+    int singles = 0;
+    line_data_t expected = 0;
+    foreach (taken_beats[b]) begin
+      taken_beat_t seen = taken_beats[b];
+      int index;
+      request_record record;
+      if (line_item >= 0) begin
+        record = items[line_item].record;
+        if (seen.kind != 2'd0 || seen.error || seen.tag != record.tag) begin
+          fail($sformatf("%s: the line for tag %0d has %0d beats, then at %0t ps a beat of tag %0d kind %0d error %0d last %0d",
+                         phase, record.tag, beat, seen.at, seen.tag, seen.kind, seen.error, seen.last));
+          line_item = -1;
+        end else begin
+          if (seen.data != expected[128 * beat +: 128])
+            fail($sformatf("%s: beat %0d of the line for tag %0d at %0t ps is %032h, expected bytes %0d to %0d %032h",
+                           phase, beat, record.tag, seen.at, seen.data, 16 * beat, 16 * beat + 15,
+                           expected[128 * beat +: 128]));
+          if (seen.last != (beat == 3))
+            fail($sformatf("%s: beat %0d of the line for tag %0d at %0t ps has last %0d", phase, beat, record.tag, seen.at,
+                           seen.last));
+          beat++;
+          if (beat == 4 || seen.last)
+            line_item = -1;
+          continue;
+        end
+      end
+
+      index = open_request(items, answered, seen);
+      if (index < 0) begin
+        fail($sformatf("%s: a beat of tag %0d kind %0d error %0d last %0d at %0t ps answers no open request", phase,
+                       seen.tag, seen.kind, seen.error, seen.last, seen.at));
+        continue;
+      end
+      answered[index] = 1;
+      record = items[index].record;
+      if (seen.kind != 2'(answer_kind(record.kind)))
+        fail($sformatf("%s: %s answered with kind %0d", phase, record.describe(), seen.kind));
+      if (record.kind == KIND_LOAD && !seen.error) begin
+        expected = scoreboard.current_value(record.line);
+        lines++;
+        if (seen.data != expected[127:0])
+          fail($sformatf("%s: beat 0 of the line for tag %0d at %0t ps is %032h, expected bytes 0 to 15 %032h", phase,
+                         record.tag, seen.at, seen.data, expected[127:0]));
+        if (seen.last) begin
+          fail($sformatf("%s: the line for tag %0d at %0t ps has last on beat 0", phase, record.tag, seen.at));
+        end else begin
+          line_item = index;
+          beat = 1;
+        end
+      end else begin
+        singles++;
+        if (!seen.last)
+          fail($sformatf("%s: the one-beat answer to %s has no last", phase, record.describe()));
+        if (seen.error != (record.kind == KIND_RESERVED))
+          fail($sformatf("%s: %s answered with error %0d", phase, record.describe(), seen.error));
+      end
+    end
+    if (line_item >= 0)
+      fail($sformatf("%s: the last line, tag %0d, ends after %0d beats", phase, items[line_item].record.tag, beat));
+    foreach (items[i])
+      if (!items[i].accepted)
+        fail($sformatf("%s: request %0d of the run was never taken", phase, i));
+      else if (!answered.exists(i))
+        fail($sformatf("%s: %s got no answer", phase, items[i].record.describe()));
+    $display("[%0t ps] %s: %0d beats, %0d lines and %0d one-beat answers for %0d requests", $time, phase,
+             taken_beats.size(), lines, singles, items.size());
+  endfunction
+
+  // Responses are held back until the response FIFO and the one-beat queue are full and the port has
+  // stopped taking requests, then the host takes beats in the given share of cycles. Three one-beat
+  // answers lead pairs of a line and a one-beat answer. When mixed, a line is a hit or a fill, and a
+  // one-beat answer is a refusal, a snoop answer or a store answer.
+  task automatic rsp_room_stall(line_addr_t cached[$], int pairs, int ready_percent, bit mixed, string phase);
+    host_request items[$];
+    int taken = 0;
+    wait_quiet();
+    taken_beats.delete();
+    beat_log_on = 1;
+    u_host.ready_hold_low = 1;
+    for (int i = 0; i < 3 + 2 * pairs; i++) begin
+      line_addr_t line = cached[(i / 2) % cached.size()];
+      int pick = mixed ? rng_range(0, 2) : 0;
+      if (i >= 3 && i % 2 == 1)
+        items.push_back(load_line(mixed && rng_percent(35) ? fresh_line() : line, 1));
+      else if (pick == 1)
+        items.push_back(u_host.snoop(line_to_address(fresh_line())));
+      else if (pick == 2)
+        items.push_back(store_line(fresh_line(), 1));
+      else
+        items.push_back(u_host.reserved(2'd2, line_to_address(line)));
+    end
+    wait_ps(5_000_000);
+    foreach (items[i])
+      if (items[i].accepted)
+        taken++;
+    $display("[%0t ps] %s: %0d of %0d requests and snoops taken with responses held", $time, phase, taken, items.size());
+
+    u_host.ready_percent = ready_percent;
+    u_host.ready_hold_low = 0;
+    wait_quiet();
+    beat_log_on = 0;
+    u_host.ready_percent = 100;
+    check_taken_beats(items, phase);
+  endtask
+
+  task automatic test_rsp_room();
+    line_addr_t cached[$];
+    limit_ps = $time + 100_000_000;
+    begin_test();
+    u_server.delay_min_ps = 40_000;
+    u_server.delay_max_ps = 160_000;
+
+    for (int i = 0; i < 8; i++) begin
+      cached.push_back(fresh_line(i * 16 + 3));
+      void'(load_line(cached[i], 1));
+    end
+    wait_quiet();
+
+    rsp_room_stall(cached, 100, 100, 0, "hits and refusals, then host_rsp_ready high");
+    rsp_room_stall(cached, 100, 30, 0, "hits and refusals, then host_rsp_ready at 30%");
+    rsp_room_stall(cached, 100, 30, 1, "mixed answers, then host_rsp_ready at 30%");
+    rsp_room_stall(cached, 100, 100, 1, "mixed answers, then host_rsp_ready high");
+  endtask
--- a/tb/fmc_server.sv
+++ b/tb/fmc_server.sv
@@ -57,9 +57,11 @@
   longint counted_ps[$];
   bit counted_stale[$];
 
-  // the session that the slice took last, as seen from the frames it was given
+  // the session that the slice took last, as seen from the frames it was given, and whether it still
+  // restarts from a core reset, in which no answer matches an entry
   logic [15:0] slice_session = 16'h0000;
   longint session_change_ps = -1;
+  bit restarting = 1;
 
   frame schedule[$];
   frame held[$];
@@ -100,6 +102,7 @@
   beat_t tx_beats[$];
   bit tx_in_frame = 0;
   longint tx_head_ps = -1;
+  longint tx_frame_head_ps = -1;
   frame current_rx;
   bit rx_busy = 0;
   int rx_length = 0;
@@ -167,6 +170,7 @@
     counted_stale.delete();
     slice_session = 0;
     session_change_ps = now;
+    restarting = 1;
     entry_reset_ps = now;
     entry_busy.delete();
     entry_generations.delete();
@@ -371,6 +375,7 @@
       // reset holds the port
       if (mac_tx_tvalid && !tx_in_frame && tx_head_ps < 0) begin
         tx_head_ps = $time;
+        tx_frame_head_ps = $time;
         if (core_holds_port($time - MAC_PS))
           scoreboard.fail($sformatf("MAC port starts a tx frame while rst_core_n holds it (reset at %0t ps)", core_fall_ps));
       end
@@ -450,7 +455,9 @@
       scoreboard.fail($sformatf("%s frame with line address %012h", name, address));
       good = 0;
     end
-    if (scoreboard.inactive_since >= 0 && $time > scoreboard.inactive_since + 300_000)
+    // a frame that the MAC port had begun before it closed for a core reset is finished after it
+    if (scoreboard.inactive_since >= 0 && $time > scoreboard.inactive_since + 300_000
+        && !(core_fall_ps >= 0 && tx_frame_head_ps - MAC_PS <= core_open_until_ps()))
       if (inactive_frame_ps < scoreboard.inactive_since) begin
         inactive_frame_ps = $time;
         scoreboard.fail($sformatf("%s frame for line %012h sent while the slice is not active", name, address));
@@ -685,11 +692,13 @@
       stale_since_config = 0;
       bad_since_config = 0;
       if (item.get(16, 2) != 0) begin
+        if (slice_session != 0 && item.get(16, 2) != slice_session)
+          restarting = 0;
         slice_session = item.get(16, 2);
         session_change_ps = now;
       end
     end
-    if (item.answer && !item.bad && !item.stale && item.get(16, 2) != slice_session) begin
+    if (item.answer && !item.bad && !item.stale && (restarting || item.get(16, 2) != slice_session)) begin
       if (now - session_change_ps < 300_000) begin
         item.maybe_stale = 1;
       end else begin
--- a/tb/fmc_snoop_order.svh
+++ b/tb/fmc_snoop_order.svh
@@ -0,0 +1,187 @@
+  // snoops that overtake a load waiting behind a full miss table or on the request port
+
+  int order_snoops = 0;
+
+  // every miss entry holds a load whose answer the server keeps
+  task automatic hold_every_entry(ref line_addr_t held[$]);
+    int held_before = u_server.held.size();
+    for (int i = 0; i < u_server.miss_entries; i++) begin
+      line_addr_t line = fresh_line();
+      held.push_back(line);
+      u_server.line_fate[line] = FATE_HOLD;
+      void'(load_line(line, 1));
+    end
+    wait_held(held_before + u_server.miss_entries);
+  endtask
+
+  function automatic void release_entries(line_addr_t held[$]);
+    foreach (held[i]) begin
+      u_server.line_fate.delete(held[i]);
+      u_server.release_held_line(held[i]);
+    end
+  endfunction
+
+  // loads to new lines until the port stops taking them
+  task automatic fill_request_fifo();
+    for (int i = 0; i < 200; i++) begin
+      host_request item = load_line(fresh_line(), 1);
+      wait_accepted(item);
+      host_cycles(30);
+      if (!host_req_ready)
+        return;
+    end
+    fail("the request port still takes loads after 200 held behind a full miss table");
+  endtask
+
+  task automatic snoop_others(int count, ref host_request snoops[$]);
+    repeat (count) begin
+      snoops.push_back(u_host.snoop(line_to_address(fresh_line())));
+      order_snoops++;
+    end
+  endtask
+
+  function automatic host_request snoop_line(line_addr_t line);
+    u_host.hold_line(line);
+    order_snoops++;
+    return u_host.snoop(line_to_address(line));
+  endfunction
+
+  // the other agent's write follows the read of the first load, and the link controller then sends a
+  // new load, which must miss after an overtaking snoop and hit otherwise
+  task automatic reload_after(line_addr_t line, host_request first, host_request snooped, bit overtaken, string name);
+    host_request second;
+    wait_reads(line, 1);
+    if (snooped != null)
+      scoreboard.other_write(snooped.record, random_line_data(), $time);
+    wait_answered(first);
+    u_host.release_line(line);
+    second = load_line(line, 1);
+    wait_quiet();
+    check_count(line, overtaken ? 2 : 1, name, overtaken ? "the overtaken load must not install its line"
+                                                          : "a load that no snoop overtook installs its line");
+    check_line(second, scoreboard.current_value(line), name, "the load after the first one's fill");
+  endtask
+
+  // Load X waits in the request FIFO while count snoops run past it, one of them to X. With a count of 0
+  // no snoop overtakes it. With ahead set, the snoops are taken before X and none overtakes it either.
+  task automatic overtake_round(int count, bit ahead = 0, string when = "");
+    string name = $sformatf("snoop_overtake, %0d snoops past X%s", count, when);
+    line_addr_t held[$];
+    line_addr_t line = fresh_line();
+    host_request first;
+    host_request snooped = null;
+    host_request snoops[$];
+    if (ahead)
+      name = $sformatf("snoop_overtake, %0d snoops taken before X%s", count, when);
+    case_begin();
+    hold_every_entry(held);
+    if (ahead) begin
+      snoop_others(count, snoops);
+      foreach (snoops[i])
+        wait_accepted(snoops[i]);
+      first = load_line(line, 1);
+      wait_accepted(first);
+    end else begin
+      first = load_line(line, 1);
+      wait_accepted(first);
+      snoop_others(count / 2, snoops);
+      if (count > 0) begin
+        snooped = snoop_line(line);
+        snoops.push_back(snooped);
+      end
+      if (count > 1)
+        snoop_others(count - count / 2 - 1, snoops);
+    end
+    foreach (snoops[i])
+      wait_answered(snoops[i]);
+    if (!first.accepted || scoreboard.read_frame_count(line) != 0)
+      fail($sformatf("case %s: load X did not wait in the request FIFO while the snoops ran", name));
+    release_entries(held);
+    reload_after(line, first, snooped, snooped != null, name);
+    case_end(name);
+  endtask
+
+  task automatic test_snoop_overtake();
+    int counts[$] = '{0, 1, 127, 128, 129, 256, 512, 200};
+    host_request snoops[$];
+    limit_ps = $time + 60_000_000;
+    begin_test();
+    foreach (counts[i])
+      overtake_round(counts[i], i == counts.size() - 1);
+
+    // the counts restart at a host port reset, so they are left part way round before it
+    snoop_others((256 + 77 - order_snoops % 256) % 256, snoops);
+    wait_quiet();
+    pulse_resets(1, 0, 0);
+    host_cycles(300);
+    overtake_round(0, 0, " after a host reset");
+    overtake_round(1, 0, " after a host reset");
+    overtake_round(128, 0, " after a host reset");
+  endtask
+
+  // Load X is offered while the request FIFO is full. The snoop of X comes after the offer, before it
+  // (with the other agent's write visible before the offer), or not at all. A snoop after the offer
+  // follows it by offer_cycles host cycles, or by 200 ns when that is negative.
+  task automatic offered_round(int mode, int offer_cycles = -1, string when = "");
+    string name = "snoop_offered, no snoop";
+    line_addr_t held[$];
+    line_addr_t line = fresh_line();
+    host_request first;
+    host_request snooped = null;
+    if (mode == 2)
+      name = "snoop_offered, snoop answered before the offer";
+    else if (mode == 1 && offer_cycles < 0)
+      name = "snoop_offered, snoop 200 ns after the offer";
+    else if (mode == 1)
+      name = $sformatf("snoop_offered, snoop taken %0d host cycles after the load's first offer", offer_cycles + 1);
+    name = {name, when};
+    case_begin();
+    hold_every_entry(held);
+    fill_request_fifo();
+    if (mode == 2) begin
+      snooped = snoop_line(line);
+      wait_answered(snooped);
+      scoreboard.other_write(snooped.record, random_line_data(), $time);
+      u_host.release_line(line);
+    end
+    first = load_line(line, 1);
+    while (!(u_host.request_busy && u_host.current_request == first && host_req_valid))
+      @(posedge clk_host);
+    #1;
+    if (first.accepted || host_req_ready)
+      fail($sformatf("case %s: the port was ready when load X was offered", name));
+    if (mode == 1) begin
+      if (offer_cycles < 0)
+        wait_ps(200_000);
+      else
+        host_cycles(offer_cycles);
+      u_host.snoop_past_offer = 1;
+      snooped = snoop_line(line);
+      wait_answered(snooped);
+      u_host.snoop_past_offer = 0;
+      if (first.accepted)
+        fail($sformatf("case %s: load X was taken before its snoop was answered", name));
+    end
+    release_entries(held);
+    wait_accepted(first);
+    if (mode == 2)
+      snooped = null;
+    reload_after(line, first, snooped, mode == 1, name);
+    case_end(name);
+  endtask
+
+  task automatic test_snoop_offered();
+    limit_ps = $time + 60_000_000;
+    begin_test();
+    offered_round(0);
+    offered_round(1);
+    offered_round(1);
+    offered_round(2);
+    offered_round(1, 0);
+    offered_round(1, 2);
+    wait_quiet();
+    pulse_resets(1, 0, 0);
+    host_cycles(300);
+    offered_round(0, -1, " after a host reset");
+    offered_round(1, -1, " after a host reset");
+  endtask
--- a/tb/fmc_stale_after_reset.svh
+++ b/tb/fmc_stale_after_reset.svh
@@ -0,0 +1,94 @@
+  // answers to requests from before a core reset, against the first request after it
+
+  // The first request after each core reset takes the same entry and generation as the first one
+  // before it. The server reads the counts under the old session with a frame that is still on its
+  // way when rst_core_n falls, and it sends the held answer of the old request before the restarted
+  // reply can reach it. Only the restart tells that answer apart from one to the new request.
+  task automatic stale_after_reset_round(bit store, longint arrival_ps, longint answer_gap_ps);
+    line_addr_t line = fresh_line();
+    logic [15:0] session = u_server.session;
+    string name = store ? "the store" : "the load";
+    host_request first;
+    host_request second;
+    host_request last;
+    frame old_answer;
+    frame early;
+    config_reply reply;
+    bit restarting;
+    int version;
+    longint start;
+
+    u_server.line_fate[line] = FATE_HOLD;
+    first = store ? store_line(line) : load_line(line);
+    wait_held(u_server.held.size() + 1);
+    old_answer = u_server.held[u_server.held.size() - 1];
+    u_server.line_fate.delete(line);
+
+    early = u_server.config_frame(session, 1, tick_cycles, timeout_ticks, u_server.slice_mac, u_server.server_mac,
+                                  u_server.ethertype);
+    host_cycles(20);
+    pulse_resets(0, 1, 0, 2, rng_range(2, 10), 2);
+    u_server.send(early, $time + arrival_ps);
+    configure_once(early, session, 1, tick_cycles, timeout_ticks, 1, 0, 0, 0, 0, restarting);
+    reply = u_server.replies[u_server.replies.size() - 1];
+
+    // the other agent writes the line, and the link controller asks for it again at once
+    if (!store) begin
+      version = scoreboard.add_version(line, random_line_data(), $time);
+      scoreboard.raise_floor(line, version);
+    end
+    u_server.line_fate[line] = store ? FATE_NETWORK : FATE_HOLD;
+    second = store ? store_line(line) : load_line(line);
+
+    // the first beat is taken one clk_mac cycle at most after the frame is due
+    wait_ps(reply.seen_ps + answer_gap_ps - MAC_PS - $time);
+    old_answer.stale = 1;
+    old_answer.good_answer = 0;
+    u_server.release_held_frame(old_answer);
+    start = $time;
+    while (!old_answer.delivered && $time - start < 5_000_000)
+      @(posedge clk_mac);
+    $display("[%0t ps] stale after reset: answer of entry %0d generation %0d, session %04h, taken %0d ns after the restarted reply",
+             $time, old_answer.entry, old_answer.generation(), session, (old_answer.first_beat_ps - reply.seen_ps) / 1000);
+
+    // the server learns of the reset a network delay after the reply and follows the rule
+    wait_ps(rng_range(20, 80) * 1000);
+    configure(new_session(), 1, tick_cycles, timeout_ticks);
+    reply = u_server.replies[u_server.replies.size() - 1];
+    if (reply.stale != 1)
+      fail($sformatf("stale after reset: stale count %0d once the answer from before the reset has arrived, expected 1",
+                     reply.stale));
+
+    wait_answered(second);
+    if (second.accepted && second.record.state == ANSWERED && !second.record.answered_error) begin
+      if (!store && second.record.answer_data != scoreboard.current_value(line))
+        fail($sformatf("stale after reset: %s taken after the core reset returned beat 0 %032h, not the line written after it",
+                       name, second.record.answer_data[127:0]));
+      if (store && !second.record.executed)
+        fail($sformatf("stale after reset: %s taken after the core reset was answered before its write was executed",
+                       name));
+    end
+    u_server.line_fate.delete(line);
+    u_server.release_held_line(line);
+    u_server.release_network();
+    wait_quiet();
+
+    last = load_line(line, 1);
+    wait_quiet();
+    check_line(last, scoreboard.current_value(line), "stale after reset", "the load after the restart");
+  endtask
+
+  task automatic test_stale_after_reset();
+    longint arrivals[3] = '{300_000, 700_000, 1_500_000};
+    limit_ps = $time + 60_000_000;
+    begin_test();
+    for (int round = 0; round < 6; round++) begin
+      if (round > 0) begin
+        wait_quiet();
+        pulse_resets(0, 1, 0);
+        core_cycles(300);
+        configure(new_session(), 1, tick_cycles, timeout_ticks);
+      end
+      stale_after_reset_round(round % 2, arrivals[round / 2], 130_000);
+    end
+  endtask
--- a/tb/fmc_tests.svh
+++ b/tb/fmc_tests.svh
@@ -677,8 +677,8 @@
 
     // session 0 is refused, then a broadcast configuration is taken
     configure(16'h0000, 1, 1024, 255);
-    first_session = new_session();
-    configure(first_session, 1, 1024, 255, 1, 1);
+    configure(new_session(), 1, 1024, 255, 1, 1);
+    first_session = u_server.session;
 
     for (int i = 0; i < 12; i++) begin
       line = fresh_line(i * 9);
--- a/tb/marostica_fmc_tb.sv
+++ b/tb/marostica_fmc_tb.sv
@@ -237,29 +237,51 @@
 
   // configuration
 
+  // After a core reset the slice stays not active until a configuration changes the session that it holds,
+  // and the first one only sets it. So a reply with the restarted flag is answered at once with a session
+  // that no frame has used.
   task automatic configure(logic [15:0] session, bit enable, int tick, int timeout, bit check_counts = 1,
                            bit broadcast = 0, logic [47:0] slice_mac = 0, logic [47:0] server_mac = 0,
                            logic [15:0] ethertype = 0);
-    frame item;
+    bit restarting;
+    configure_once(null, session, enable, tick, timeout, check_counts, broadcast, slice_mac, server_mac, ethertype,
+                   restarting);
+    if (restarting)
+      configure_once(null, new_session(), enable, tick, timeout, check_counts, broadcast, slice_mac, server_mac,
+                     ethertype, restarting);
+  endtask
+
+  // one configuration frame and its reply; a frame passed in has been sent already by the caller
+  task automatic configure_once(frame sent, logic [15:0] session, bit enable, int tick, int timeout, bit check_counts,
+                                bit broadcast, logic [47:0] slice_mac, logic [47:0] server_mac, logic [15:0] ethertype,
+                                output bit restarting);
+    frame item = sent;
     config_reply reply;
     int count = u_server.replies.size();
     longint start = $time;
     bit accepted = session != 0;
+    bit restart_ends;
+    bit restarted_after;
     bit active_after;
     int retries = 0;
+    restarting = 0;
     if (slice_mac == 0)
       slice_mac = u_server.slice_mac;
     if (server_mac == 0)
       server_mac = u_server.server_mac;
     if (ethertype == 0)
       ethertype = u_server.ethertype;
-    item = u_server.config_frame(session, enable, tick, timeout, slice_mac, server_mac, ethertype);
-    if (broadcast)
-      item.put(0, 6, BROADCAST);
-    active_after = accepted ? enable : slice_active;
+    restart_ends = restart_due && accepted && session_set && session != u_server.session;
+    restarted_after = restart_due && !restart_ends;
+    active_after = restarted_after ? 0 : accepted ? enable : slice_active;
     if (!active_after)
       scoreboard.set_inactive($time);
-    u_server.send(item);
+    if (item == null) begin
+      item = u_server.config_frame(session, enable, tick, timeout, slice_mac, server_mac, ethertype);
+      if (broadcast)
+        item.put(0, 6, BROADCAST);
+      u_server.send(item);
+    end
     while (u_server.replies.size() == count) begin
       @(posedge clk_mac);
       if ($time - start > 5_000_000) begin
@@ -284,8 +306,8 @@
       fail($sformatf("configuration reply status %0d for session %04h", reply.status, session));
     if (accepted && reply.session != session)
       fail($sformatf("configuration reply carries session %04h, expected %04h", reply.session, session));
-    if (reply.flags[0] != restart_due)
-      fail($sformatf("configuration reply restarted flag %0d, expected %0d", reply.flags[0], restart_due));
+    if (reply.flags[0] != restarted_after)
+      fail($sformatf("configuration reply restarted flag %0d, expected %0d", reply.flags[0], restarted_after));
     if (reply.flags[1] != active_after)
       fail($sformatf("configuration reply active flag %0d, expected %0d", reply.flags[1], active_after));
     if (reply.entries < 32 || reply.entries > 48)
@@ -301,14 +323,15 @@
     u_server.bad_low = reply.bad;
     u_server.bad_high = reply.bad + u_server.bad_since_config;
     u_server.miss_entries = reply.entries;
-    restart_due = 0;
+    restart_due = restarted_after;
     if (accepted) begin
       u_server.adopt(session, slice_mac, server_mac, ethertype);
       session_set = 1;
-      slice_active = enable;
+      slice_active = active_after;
       tick_cycles = tick;
       timeout_ticks = timeout;
       scoreboard.set_timeout(tick, timeout);
+      restarting = restarted_after;
     end
     if (slice_active)
       scoreboard.set_active($time);
@@ -417,10 +440,31 @@
   endtask
 
   task automatic start_slice(int tick = 1024, int timeout = 255);
+    slice_started = 1;
     power_on();
     configure(new_session(), 1, tick, timeout);
   endtask
 
+  // A run may hold more than one test. Each later test starts once the earlier one has gone quiet, from a
+  // reset of the whole slice that the models see, since power_on is meant for time 0 only.
+  bit slice_started = 0;
+
+  task automatic begin_test(int tick = 1024, int timeout = 255);
+    if (!slice_started) begin
+      start_slice(tick, timeout);
+      return;
+    end
+    traffic_on = 0;
+    u_host.ready_hold_low = 0;
+    u_host.ready_percent = 100;
+    u_server.tx_ready_hold_low = 0;
+    u_server.tx_ready_percent = 100;
+    u_server.release_held();
+    wait_quiet(150_000_000);
+    pulse_resets(1, 1, 1);
+    configure(new_session(), 1, tick, timeout);
+  endtask
+
   // the other agent's write follows its snoop, and loads to the line wait until it is visible
   task automatic snoop_and_write(line_addr_t line, longint write_delay_ps);
     host_request item;
@@ -607,6 +651,11 @@
 
   `include "fmc_tests.svh"
   `include "fmc_cases.svh"
+  `include "fmc_rsp_room.svh"
+  `include "fmc_core_reset_tx_held.svh"
+  `include "fmc_snoop_order.svh"
+  `include "fmc_expiry_race.svh"
+  `include "fmc_stale_after_reset.svh"
 
   bit started = 0;
 
@@ -665,6 +714,8 @@
     start_run();
     if (test_name == "snoops") begin
       test_snoops();
+      test_snoop_overtake();
+      test_snoop_offered();
       finish_run();
     end
   end
@@ -673,6 +724,7 @@
     start_run();
     if (test_name == "timeouts") begin
       test_timeouts();
+      test_expiry_race();
       finish_run();
     end
   end
@@ -689,6 +741,7 @@
     start_run();
     if (test_name == "full") begin
       test_full();
+      test_rsp_room();
       finish_run();
     end
   end
@@ -697,6 +750,10 @@
     start_run();
     if (test_name == "reset_host" || test_name == "reset_mac" || test_name == "reset_core") begin
       test_reset_alone();
+      if (test_name == "reset_core") begin
+        test_core_reset_tx_held();
+        test_stale_after_reset();
+      end
       finish_run();
     end
   end
