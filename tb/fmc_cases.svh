  // directed cases

  int case_errors_at = 0;

  function automatic void case_begin();
    case_errors_at = scoreboard.errors;
  endfunction

  function automatic void case_end(string name);
    if (scoreboard.errors == case_errors_at)
      $display("[%0t ps] case %s passed", $time, name);
    else
      $display("[%0t ps] case %s failed with %0d errors", $time, name, scoreboard.errors - case_errors_at);
  endfunction

  // the counts in a configuration reply, which itself checks them against the expected range
  task automatic read_counts(output int stale, output int bad);
    config_reply reply;
    reconfigure();
    reply = u_server.replies[u_server.replies.size() - 1];
    stale = reply.stale;
    bad = reply.bad;
  endtask

  task automatic check_stale_step(int previous, int step, string name);
    int stale;
    int bad;
    read_counts(stale, bad);
    if (stale != previous + step)
      fail($sformatf("case %s: stale count went from %0d to %0d, expected %0d more", name, previous, stale, step));
  endtask

  task automatic check_bad_step(int previous, int step, string name);
    int stale;
    int bad;
    read_counts(stale, bad);
    if (bad != previous + step)
      fail($sformatf("case %s: bad frame count went from %0d to %0d, expected %0d more", name, previous, bad, step));
  endtask

  task automatic wait_write(line_addr_t line, longint limit = 20_000_000);
    longint start = $time;
    while (!u_server.write_frame_ps.exists(line)) begin
      host_cycles(2);
      if ($time - start > limit) begin
        fail($sformatf("no write frame for line %011h within %0d ns", line_to_address(line), limit / 1000));
        return;
      end
    end
  endtask

  task automatic wait_held(int count, longint limit = 20_000_000);
    longint start = $time;
    while (u_server.held.size() < count) begin
      host_cycles(2);
      if ($time - start > limit) begin
        fail($sformatf("only %0d of %0d answers held at the server after %0d ns", u_server.held.size(), count, limit / 1000));
        return;
      end
    end
  endtask

  task automatic wait_accepted(host_request item, longint limit = 20_000_000);
    longint start = $time;
    while (!item.accepted && !item.cancelled) begin
      @(posedge clk_host);
      if ($time - start > limit) begin
        fail($sformatf("request for %011h not taken within %0d ns", item.address, limit / 1000));
        return;
      end
    end
  endtask

  function automatic void check_line(host_request item, line_data_t expected, string name, string what);
    if (!item.accepted || item.record.state != ANSWERED)
      fail($sformatf("case %s: %s was not answered", name, what));
    else if (item.record.answered_error)
      fail($sformatf("case %s: %s was answered with an error", name, what));
    else if (item.record.answer_data != expected)
      fail($sformatf("case %s: %s returned beat 0 %032h, expected %032h", name, what, item.record.answer_data[127:0],
                     expected[127:0]));
  endfunction

  function automatic void check_count(line_addr_t line, int expected, string name, string why);
    int count = scoreboard.read_frame_count(line);
    if (count != expected)
      fail($sformatf("case %s: line %011h has %0d read frames, expected %0d (%s)", name, line_to_address(line), count,
                     expected, why));
  endfunction

  // M1: a write done that waited at the server while its entry expired and was reused 15 times
  // matches none of the later uses. Only stores to one line are issued, and they never coalesce,
  // so every entry is kept busy, every use of the entry is a write entry of that line, and each
  // use ends by its timeout. The server executes these writes and loses their answers.
  task automatic case_m1();
    line_addr_t line = fresh_line();
    host_request first;
    frame old_done;
    frame current;
    frame current_done;
    int stale_before;
    int bad_before;
    int entry;
    int generation;
    longint request_ps;
    longint period = 64 * 16 * CORE_PS;
    bit seen[int];
    case_begin();
    configure(u_server.session, 1, 16, 64);
    core_cycles(1200);
    read_counts(stale_before, bad_before);

    u_server.line_fate[line] = FATE_HOLD;
    first = store_line(line);
    wait_held(u_server.held.size() + 1);
    old_done = u_server.held[u_server.held.size() - 1];
    entry = old_done.entry;
    generation = old_done.generation();
    request_ps = old_done.request_ps;
    u_server.line_fate[line] = FATE_SILENT;
    u_server.watch_entry = entry;
    u_server.watch_uses = 0;
    u_server.watch_hold_at = 15;
    u_server.watch_frames.delete();
    while (u_server.watch_uses < 15 && $time - request_ps < 16 * period) begin
      while (u_host.request_queue.size() < 8)
        void'(store_line(line));
      host_cycles(4);
    end

    if (u_server.watch_uses < 15) begin
      fail($sformatf("case M1: entry %0d was used again only %0d times in 16 timeout periods", entry, u_server.watch_uses));
      u_server.release_held();
    end else begin
      // every use of the 16 carries its own generation
      seen[generation] = 1;
      foreach (u_server.watch_frames[i]) begin
        if (seen.exists(u_server.watch_frames[i].generation()))
          fail($sformatf("case M1: use %0d of entry %0d repeats generation %0d within 16 uses", i + 1, entry,
                         u_server.watch_frames[i].generation()));
        seen[u_server.watch_frames[i].generation()] = 1;
      end
      current = u_server.watch_frames[14];
      current_done = u_server.held[u_server.held.size() - 1];
      if (current.kind() != FRAME_WRITE || current.line_address() != line || !current_done.has_store)
        fail("case M1: the use held at the server is not a store of the line");
      else
        current_done.store.expect_data = 1;
      $display("[%0t ps] case M1: write done of entry %0d generation %0d released after %0d timeout periods, at generation %0d",
               $time, entry, generation, ($time - request_ps) / period, current.generation());

      // the old write done alone first: it must leave the current store open
      old_done.stale = 1;
      old_done.good_answer = 0;
      u_server.release_held_frame(old_done);
      host_cycles(300);
      if (current_done.has_store && current_done.store.state != PENDING)
        fail("case M1: the store in the entry's current use was answered by the write done of its first use");
      u_server.release_held_frame(current_done);
    end
    u_server.watch_entry = -1;
    u_server.watch_hold_at = -1;
    u_server.line_fate.delete(line);
    wait_quiet();
    check_stale_step(stale_before, 1, "M1");
    case_end("M1");
  endtask

  // M2: a store whose write done comes after its timeout, one whose write frame is lost, and one
  // whose write frame reaches the server only after a later load has read the line
  task automatic case_m2();
    line_addr_t late_line = fresh_line();
    line_addr_t lost_line = fresh_line();
    line_addr_t slow_line = fresh_line();
    host_request stores[$];
    int stale_before;
    int bad_before;
    case_begin();
    read_counts(stale_before, bad_before);
    u_server.late_ps = 3_000_000;
    u_server.line_fate[late_line] = FATE_LATE;
    u_server.line_fate[lost_line] = FATE_DROP;
    u_server.line_fate[slow_line] = FATE_NETWORK;
    stores.push_back(store_line(late_line, 0, 1));
    stores.push_back(store_line(lost_line, 0, 1));
    stores.push_back(store_line(slow_line, 0, 1));
    foreach (stores[i])
      wait_answered(stores[i]);
    u_server.line_fate.delete(late_line);
    u_server.line_fate.delete(lost_line);
    u_server.line_fate.delete(slow_line);

    // each store was answered once with an error; later loads may see the line with or without it
    void'(load_line(late_line, 1));
    void'(load_line(lost_line, 1));
    void'(load_line(slow_line, 1));
    wait_quiet(30_000_000, 0);
    u_server.release_network();
    wait_quiet();
    void'(load_line(late_line, 1));
    void'(load_line(lost_line, 1));
    void'(load_line(slow_line, 1));
    wait_quiet();
    check_stale_step(stale_before, 2, "M2");
    case_end("M2");
  endtask

  // M3: a write done from before a core reset meets a store that took the same entry under the
  // new session
  task automatic case_m3();
    line_addr_t line = fresh_line();
    host_request first;
    host_request second;
    frame old_done;
    frame new_done;
    int stale_before;
    int bad_before;
    case_begin();
    wait_quiet();

    // each store is the first request after its core reset
    pulse_resets(0, 1, 0);
    core_cycles(300);
    configure(new_session(), 1, 1024, 255);
    u_server.line_fate[line] = FATE_HOLD;
    first = store_line(line);
    wait_held(u_server.held.size() + 1);
    old_done = u_server.held[u_server.held.size() - 1];
    host_cycles(20);
    pulse_resets(0, 1, 0);
    core_cycles(300);
    configure(new_session(), 1, 1024, 255);
    read_counts(stale_before, bad_before);
    second = store_line(line, 1);
    wait_held(u_server.held.size() + 1);
    new_done = u_server.held[u_server.held.size() - 1];
    u_server.line_fate.delete(line);
    if (new_done.entry != old_done.entry || new_done.generation() != old_done.generation())
      $display("[%0t ps] case M3: note, the second store took entry %0d generation %0d, the first entry %0d generation %0d",
               $time, new_done.entry, new_done.generation(), old_done.entry, old_done.generation());

    // the old write done alone first: it must leave the new store open
    old_done.stale = 1;
    old_done.good_answer = 0;
    u_server.release_held_frame(old_done);
    host_cycles(600);
    if (second.record.state != PENDING)
      fail("case M3: the store after the core reset was answered by the write done of the store before it");
    u_server.release_held_frame(new_done);
    wait_answered(second);
    wait_quiet();
    check_stale_step(stale_before, 1, "M3");
    case_end("M3");
  endtask

  // M4: responses swept across the expiry of their entries while the response FIFO is full, so
  // that each fill waits at issue. The parser's time of acceptance is not visible at the ports,
  // so only a response that reached the MAC port well before the earliest expiry must give data.
  task automatic case_m4();
    line_addr_t swept[$];
    host_request loads[$];
    int tick = 16;
    int timeout = 16;
    longint margin = 60_000;
    int early = 0;
    int errors = 0;
    case_begin();
    configure(u_server.session, 1, tick, timeout);
    core_cycles(1200);
    u_host.ready_hold_low = 1;

    // 17 lines fill the response FIFO, and 31 fills stay within the fill buffer
    for (int i = 0; i < 17; i++) begin
      line_addr_t line = fresh_line();
      u_server.line_delay[line] = 30_000;
      void'(load_line(line, 1));
    end
    for (int i = 0; i < 14; i++) begin
      line_addr_t line = fresh_line();
      swept.push_back(line);
      u_server.line_delay[line] = 150_000 + i * 15_000;
      u_server.race_lines[line] = 1;
      loads.push_back(load_line(line));
    end
    host_cycles(3000);
    foreach (swept[i])
      if (u_server.answer_taken_ps.exists(swept[i]) && loads[i].accepted)
        if (u_server.answer_taken_ps[swept[i]] - u_server.read_frame_ps[swept[i]] < (timeout - 1) * tick * CORE_PS - margin) begin
          loads[i].record.expect_data = 1;
          early++;
        end
    u_host.ready_hold_low = 0;
    wait_quiet();
    foreach (loads[i])
      if (loads[i].accepted && loads[i].record.answered_error)
        errors++;
    $display("[%0t ps] case M4: %0d of %0d swept responses came before the earliest expiry, %0d loads timed out", $time,
             early, swept.size(), errors);
    foreach (swept[i]) begin
      u_server.line_delay.delete(swept[i]);
      u_server.race_lines.delete(swept[i]);
    end
    case_end("M4");
  endtask

  // P2: two loads in consecutive cycles to a line whose entry expires, or whose response
  // arrives, swept so that the expiry or fill issues around the cycle of the second push
  task automatic case_p2();
    int tick = 16;
    int timeout = 8;
    case_begin();
    configure(u_server.session, 1, tick, timeout);
    core_cycles(1200);
    u_server.delay_min_ps = 20_000;
    u_server.delay_max_ps = 40_000;
    u_host.max_line_cycles = 0;
    for (int step = 0; step < 20; step++) begin
      line_addr_t line = fresh_line();
      host_request first;
      host_request pair[2];
      u_server.line_fate[line] = FATE_DROP;
      first = load_line(line);
      wait_reads(line, 1);
      u_server.line_fate.delete(line);
      wait_ps(timeout * tick * CORE_PS - 70_000 + step * 6_000);
      pair[0] = load_line(line);
      pair[1] = load_line(line);
      wait_answered(first);
      wait_answered(pair[0]);
      wait_answered(pair[1]);
    end
    wait_quiet();
    for (int step = 0; step < 20; step++) begin
      line_addr_t line = fresh_line();
      u_server.line_delay[line] = 80_000;
      void'(load_line(line, 1));
      wait_reads(line, 1);
      wait_ps(60_000 + step * 6_000);
      void'(load_line(line, 1));
      void'(load_line(line, 1));
      wait_quiet();
      u_server.line_delay.delete(line);
      check_count(line, 1, "P2", "loads that meet the fill coalesce or hit");
    end
    if (u_host.max_line_cycles > 4)
      fail($sformatf("case P2: a response line took %0d host cycles with host_rsp_ready high", u_host.max_line_cycles));
    case_end("P2");
  endtask

  // P3: the shortest timeout, loads and stores to new lines in every cycle, and the MAC holding
  // tready low. The server drops every frame, since no answer could come within 16 periods.
  task automatic case_p3();
    int answered;
    case_begin();
    wait_quiet();
    configure(u_server.session, 1, 1, 1);
    core_cycles(1200);
    u_server.default_fate = FATE_DROP;
    traffic_pool.delete();
    traffic_load = 50;
    traffic_store = 50;
    traffic_snoop = 0;
    traffic_fresh = 100;
    traffic_depth = 8;
    u_host.ready_percent = 100;
    // entries whose frames wait in the tx FIFO still end by their timeouts
    u_server.tx_ready_hold_low = 1;
    answered = u_host.responses_taken;
    traffic_on = 1;
    host_cycles(3000);
    answered = u_host.responses_taken - answered;
    if (answered < 12)
      fail($sformatf("case P3: %0d answers in 3 us with tready low, expected at least the frames that the tx FIFO holds", answered));
    u_server.tx_ready_hold_low = 0;
    u_server.tx_ready_percent = 40;
    host_cycles(3000);
    traffic_on = 0;
    u_server.tx_ready_percent = 100;
    wait_quiet();

    // frames of expired entries may still leave the tx FIFO, and are dropped as well
    configure(u_server.session, 1, 1024, 255);
    host_cycles(2000);
    u_server.default_fate = FATE_ANSWER;
    case_end("P3");
  endtask

  // M5: a snoop overtakes a load held in the request FIFO behind a full miss table. The load's
  // read is answered late, so that its entry is still there when the second load looks up.
  task automatic case_m5();
    case_begin();
    for (int round = 0; round < 2; round++) begin
      line_addr_t filler[$];
      line_addr_t line = fresh_line();
      host_request queued;
      host_request second;
      host_request item;
      for (int i = 0; i < u_server.miss_entries + 12; i++) begin
        filler.push_back(fresh_line());
        u_server.line_delay[filler[i]] = 1_500_000;
        void'(load_line(filler[i], 1));
      end
      u_server.line_fate[line] = FATE_HOLD;
      queued = load_line(line);
      wait_accepted(queued);
      u_host.hold_line(line);
      item = u_host.snoop(line_to_address(line));
      wait_answered(item);
      if (scoreboard.read_frame_count(line) != 0)
        $display("[%0t ps] case M5: note, the queued load issued before its snoop was answered", $time);
      wait_reads(line, 1, 30_000_000);
      scoreboard.other_write(item.record, random_line_data(), $time);
      u_host.release_line(line);
      second = load_line(line, 1);
      wait_reads(line, 2, 30_000_000);
      u_server.line_fate.delete(line);
      u_server.release_held_line(line);
      wait_quiet();
      foreach (filler[i])
        u_server.line_delay.delete(filler[i]);
      check_count(line, 2, "M5", "the load behind the snoop must not open its entry");
      check_line(second, scoreboard.current_value(line), "M5", "the load after the other agent's write");
    end
    case_end("M5");
  endtask

  // P8: as M5 with the snoop taken one to four host cycles after the load
  task automatic case_p8();
    case_begin();
    for (int round = 0; round < 8; round++) begin
      line_addr_t line = fresh_line();
      host_request first;
      host_request second;
      host_request item;
      u_server.line_fate[line] = FATE_HOLD;
      first = load_line(line);
      wait_accepted(first);
      repeat (round % 4)
        @(posedge clk_host);
      u_host.hold_line(line);
      item = u_host.snoop(line_to_address(line));
      wait_answered(item);
      wait_reads(line, 1);
      scoreboard.other_write(item.record, random_line_data(), $time);
      u_host.release_line(line);
      second = load_line(line, 1);
      wait_reads(line, 2);
      u_server.line_fate.delete(line);
      u_server.release_held_line(line);
      wait_quiet();
      check_count(line, 2, "P8", "the load overtaken by the snoop must not open its entry");
      check_line(second, scoreboard.current_value(line), "P8", "the load after the other agent's write");
    end
    case_end("P8");
  endtask

  // M6: a snoop closes the open entry of a waiting load, whose response must still match it
  task automatic case_m6();
    int stale_before;
    int bad_before;
    case_begin();
    read_counts(stale_before, bad_before);
    for (int round = 0; round < 4; round++) begin
      line_addr_t line = fresh_line();
      host_request first;
      host_request item;
      line_data_t old_value = scoreboard.current_value(line);
      u_server.line_fate[line] = FATE_HOLD;
      first = load_line(line, 1);
      wait_reads(line, 1);
      u_host.hold_line(line);
      item = u_host.snoop(line_to_address(line));
      wait_answered(item);
      scoreboard.other_write(item.record, random_line_data(), $time);
      u_host.release_line(line);
      wait_ps(round * 100_000);
      u_server.line_fate.delete(line);
      u_server.release_held_line(line);
      wait_answered(first);
      check_line(first, old_value, "M6", "the load whose entry the snoop closed");
      void'(load_line(line, 1));
      wait_quiet();
      check_count(line, 2, "M6", "the closed entry's line is not installed");
    end
    check_stale_step(stale_before, 0, "M6");
    case_end("M6");
  endtask

  // M7: a store closes the open entry of a waiting load
  task automatic case_m7();
    case_begin();
    for (int round = 0; round < 4; round++) begin
      line_addr_t line = fresh_line();
      host_request first;
      host_request item;
      host_request last;
      line_data_t old_value = scoreboard.current_value(line);
      u_server.line_fate[line] = FATE_HOLD;
      first = load_line(line, 1);
      wait_reads(line, 1);
      u_server.line_fate.delete(line);
      item = store_line(line, 1);
      wait_answered(item);
      wait_ps(round * 50_000);
      u_server.release_held_line(line);
      wait_answered(first);
      check_line(first, old_value, "M7", "the load before the store");
      last = load_line(line, 1);
      wait_quiet();
      check_count(line, 2, "M7", "the line read before the store is not installed");
      check_line(last, scoreboard.current_value(line), "M7", "the load after the store");
    end
    case_end("M7");
  endtask

  // P1: a fill lands among loads and stores issued as fast as the issue rules allow, to its own
  // set and to others. The fill's arrival is swept across the burst.
  task automatic case_p1(line_addr_t others[$]);
    case_begin();
    for (int round = 0; round < 8; round++) begin
      int set = 3 + 5 * round;
      line_addr_t same[$];
      line_addr_t newcomer = fresh_line(set);
      for (int way = 0; way < 3; way++) begin
        same.push_back(fresh_line(set));
        void'(load_line(same[way], 1));
      end
      wait_quiet();
      u_server.line_delay[newcomer] = 30_000 + round * 12_000;
      void'(load_line(newcomer, 1));
      wait_reads(newcomer, 1);
      for (int i = 0; i < 36; i++)
        case (i % 6)
          0: void'(load_line(same[0], 1));
          1: void'(load_line(others[rng_range(0, others.size() - 1)]));
          2: void'(store_line(fresh_line(set), 1));
          3: void'(load_line(same[1], 1));
          4: void'(store_line(fresh_line((set + 64) % 128), 1));
          default: void'(load_line(same[2], 1));
        endcase
      wait_quiet();
      u_server.line_delay.delete(newcomer);
      void'(load_line(newcomer, 1));
      foreach (same[i])
        void'(load_line(same[i], 1));
      wait_quiet();
      check_count(newcomer, 1, "P1", "the fill's install is not lost");
      foreach (same[i])
        check_count(same[i], 1, "P1", "a line of the fill's set stays");
    end
    case_end("P1");
  endtask

  // P4: a hit on X waits in the hit queue behind a fill's answers while a store to X frees its
  // way and the fill of Y in the same set follows. X's set is full, so the freed way is the only
  // free one. The store is placed at several offsets from the fills.
  task automatic case_p4();
    case_begin();
    for (int round = 0; round < 6; round++) begin
      int set = 4 + 5 * round;
      line_addr_t resident[$];
      line_addr_t newcomer = fresh_line(set);
      line_addr_t busy = fresh_line(2 + 5 * round);
      line_data_t old_value;
      host_request hit;
      for (int way = 0; way < 4; way++) begin
        resident.push_back(fresh_line(set));
        void'(load_line(resident[way], 1));
      end
      wait_quiet();
      old_value = scoreboard.current_value(resident[0]);
      u_server.line_fate[newcomer] = FATE_HOLD;
      u_server.line_fate[busy] = FATE_HOLD;
      void'(load_line(newcomer, 1));
      for (int i = 0; i < 16; i++)
        void'(load_line(busy, 1));
      wait_reads(newcomer, 1);
      wait_reads(busy, 1);
      host_cycles(10);
      u_server.line_fate.delete(newcomer);
      u_server.line_fate.delete(busy);
      u_server.release_held_line(busy);
      u_server.release_held_line(newcomer);
      wait_ps(round * 10_000);
      hit = load_line(resident[0], 1);
      void'(store_line(resident[0], 1));
      wait_quiet();
      check_line(hit, old_value, "P4", "the queued hit before the store");
      void'(load_line(newcomer, 1));
      void'(load_line(resident[0], 1));
      wait_quiet();
      check_count(newcomer, 1, "P4", "the fill of Y is installed");
      check_count(resident[0], 2, "P4", "X misses after its store");
    end
    case_end("P4");
  endtask

  // P5: X fills a way, a hit on X queues behind the answers while Y's fill writes another way of
  // the set, likely in the same bank since both take free ways. The hit is swept over the fills.
  task automatic case_p5();
    case_begin();
    for (int round = 0; round < 10; round++) begin
      int set = 1 + 5 * round;
      line_addr_t first = fresh_line(set);
      line_addr_t second = fresh_line(set);
      host_request hit;
      u_server.line_fate[first] = FATE_HOLD;
      u_server.line_fate[second] = FATE_HOLD;
      repeat (3)
        void'(load_line(first, 1));
      repeat (3)
        void'(load_line(second, 1));
      wait_reads(first, 1);
      wait_reads(second, 1);
      host_cycles(10);
      u_server.line_fate.delete(first);
      u_server.line_fate.delete(second);
      u_server.release_held_line(first);
      u_server.release_held_line(second);
      wait_ps(round * 6_000);
      hit = load_line(first, 1);
      wait_quiet();
      check_line(hit, scoreboard.current_value(first), "P5", "the hit queued across the second fill");
      check_count(first, 1, "P5", "one read of X");
      check_count(second, 1, "P5", "one read of Y");
    end
    case_end("P5");
  endtask

  // P6: loads and stores to distinct lines back to back, all answers held, so that every one
  // holds its entry: no two frames may carry one entry
  task automatic case_p6();
    case_begin();
    for (int round = 0; round < 3; round++) begin
      line_addr_t lines[$];
      bit seen[int];
      int count;
      longint start;
      for (int i = 0; i < 34; i++) begin
        lines.push_back(fresh_line());
        u_server.line_fate[lines[i]] = FATE_HOLD;
      end
      u_server.request_log.delete();
      u_server.log_requests = 1;
      for (int i = 0; i < 10; i++)
        void'(load_line(lines[i], 1));
      for (int i = 10; i < 34; i += 2) begin
        void'(load_line(lines[i], 1));
        void'(store_line(lines[i + 1], 1));
      end
      start = $time;
      while (u_server.request_log.size() < 34 && $time - start < 20_000_000)
        host_cycles(4);
      u_server.log_requests = 0;
      count = u_server.request_log.size();
      if (count != 34)
        fail($sformatf("case P6: %0d request frames for 34 misses and stores", count));
      foreach (u_server.request_log[i]) begin
        int entry = u_server.request_log[i].entry_index();
        if (seen.exists(entry))
          fail($sformatf("case P6: entry %0d carries two open requests", entry));
        seen[entry] = 1;
      end
      foreach (lines[i])
        u_server.line_fate.delete(lines[i]);
      u_server.release_held();
      wait_quiet();
    end
    case_end("P6");
  endtask

  // P7: three loads to one line in consecutive cycles, behind misses so that they issue back to
  // back, onto a new entry and onto one already open
  task automatic case_p7();
    case_begin();
    for (int round = 0; round < 8; round++) begin
      line_addr_t line = fresh_line();
      host_request loads[$];
      if (round % 2 == 1) begin
        u_server.line_fate[line] = FATE_HOLD;
        loads.push_back(load_line(line, 1));
        wait_reads(line, 1);
        u_server.line_fate.delete(line);
      end
      for (int i = 0; i < 4; i++)
        void'(load_line(fresh_line(), 1));
      repeat (3)
        loads.push_back(load_line(line, 1));
      if (round % 2 == 1) begin
        host_cycles(40);
        u_server.release_held_line(line);
      end
      wait_quiet();
      foreach (loads[i])
        check_line(loads[i], scoreboard.current_value(line), "P7", $sformatf("load %0d of the line", i));
      check_count(line, 1, "P7", "the loads coalesce");
    end
    case_end("P7");
  endtask

  // P9: a host-port reset swept across the expiry of a store's entry, after which no answer
  // may appear, and a host-port reset with a snoop of X in flight and X's miss open
  task automatic case_p9();
    int tick = 16;
    int timeout = 8;
    case_begin();
    wait_quiet();
    configure(u_server.session, 1, tick, timeout);
    core_cycles(1200);
    for (int step = 0; step < 12; step++) begin
      line_addr_t line = fresh_line();
      u_server.line_fate[line] = FATE_DROP;
      void'(store_line(line));
      wait_write(line);
      wait_ps(timeout * tick * CORE_PS - 50_000 + step * 8_000);
      pulse_resets(1, 0, 0);
      host_cycles(400);
      u_server.line_fate.delete(line);
    end
    wait_quiet();

    configure(u_server.session, 1, 1024, 255);
    for (int step = 0; step < 6; step++) begin
      line_addr_t line = fresh_line();
      host_request first;
      host_request item;
      host_request second;
      int version;
      u_server.line_fate[line] = FATE_HOLD;
      first = load_line(line);
      wait_reads(line, 1);
      item = u_host.snoop(line_to_address(line));
      wait_accepted(item);
      repeat (step)
        @(posedge clk_host);
      pulse_resets(1, 0, 0);
      host_cycles(200);

      // the host lost its record of the snoop, so the other agent's write comes now
      version = scoreboard.add_version(line, random_line_data(), $time);
      scoreboard.raise_floor(line, version);
      second = load_line(line, 1);
      wait_reads(line, 2);
      u_server.line_fate.delete(line);
      u_server.release_held_line(line);
      wait_quiet();
      check_line(second, scoreboard.current_value(line), "P9", "the load after the reset and the write");
      void'(load_line(line, 1));
      wait_quiet();
      check_count(line, 2, "P9", "the line read after the reset is installed");
    end
    case_end("P9");
  endtask

  // a duplicate follows the answer of every entry: the parser must hold it until the fill has
  // run, then drop it and count it. A few held loads at the start of each round move the rest
  // onto entries not yet tried.
  task automatic duplicates_every_entry();
    bit tried[int];
    int stale_before;
    int bad_before;
    int rounds = 0;
    case_begin();
    wait_quiet();
    read_counts(stale_before, bad_before);
    // read data and write done frames take turns on each entry over two rounds
    while ((tried.size() < u_server.miss_entries || rounds < 2) && rounds < 4) begin
      line_addr_t blockers[$];
      line_addr_t lines[$];
      host_request items[$];
      for (int i = 0; i < 2 * rounds; i++) begin
        blockers.push_back(fresh_line());
        u_server.line_fate[blockers[i]] = FATE_HOLD;
        void'(load_line(blockers[i], 1));
      end
      wait_held(2 * rounds);
      u_server.request_log.delete();
      u_server.log_requests = 1;
      for (int i = 0; i < u_server.miss_entries - 2 * rounds; i++) begin
        lines.push_back(fresh_line());
        u_server.line_fate[lines[i]] = FATE_DUPLICATE;
        if (i % 2 == rounds % 2)
          items.push_back(load_line(lines[i], 1));
        else
          items.push_back(store_line(lines[i], 1));
      end
      foreach (items[i])
        wait_answered(items[i], 30_000_000);
      u_server.log_requests = 0;
      foreach (u_server.request_log[i])
        tried[u_server.request_log[i].entry_index()] = 1;
      foreach (blockers[i])
        u_server.line_fate.delete(blockers[i]);
      u_server.release_held();
      wait_quiet();
      foreach (lines[i])
        u_server.line_fate.delete(lines[i]);
      check_stale_step(stale_before, lines.size(), "duplicates");
      read_counts(stale_before, bad_before);
      rounds++;
    end
    $display("[%0t ps] duplicates: answers of %0d entries were sent twice in %0d rounds", $time, tried.size(), rounds);
    if (tried.size() < u_server.miss_entries)
      fail($sformatf("only %0d of %0d entries had an answer sent twice", tried.size(), u_server.miss_entries));
    case_end("duplicates on every entry");
  endtask

  // every entry holds a load whose answer the server sends twice in a row while host_rsp_ready
  // is seldom high. Once the response FIFO is full the fills wait at issue, so each duplicate is
  // checked while the answer before it still waits in the fill queue, and must be counted stale.
  task automatic duplicates_behind_fills();
    line_addr_t lines[$];
    host_request items[$];
    frame answers[$];
    bit tried[int];
    int stale_before;
    int bad_before;
    int held_before;
    case_begin();
    wait_quiet();
    read_counts(stale_before, bad_before);
    held_before = u_server.held.size();
    u_server.request_log.delete();
    u_server.log_requests = 1;
    for (int i = 0; i < u_server.miss_entries; i++) begin
      lines.push_back(fresh_line());
      u_server.line_fate[lines[i]] = FATE_HOLD;
      items.push_back(load_line(lines[i], 1));
    end
    wait_held(held_before + lines.size());
    u_server.log_requests = 0;
    foreach (u_server.request_log[i])
      tried[u_server.request_log[i].entry_index()] = 1;
    if (tried.size() != u_server.miss_entries)
      fail($sformatf("case duplicates behind fills: the loads took %0d of %0d entries", tried.size(), u_server.miss_entries));

    // answers in the order of the requests, each followed by its copy
    u_host.ready_percent = 5;
    for (int i = held_before; i < u_server.held.size(); i++)
      answers.push_back(u_server.held[i]);
    foreach (lines[i])
      u_server.line_fate.delete(lines[i]);
    foreach (answers[i]) begin
      u_server.release_held_frame(answers[i]);
      u_server.insert(answers[i].duplicate());
    end
    foreach (items[i])
      wait_answered(items[i], 30_000_000);
    u_host.ready_percent = 100;
    wait_quiet();
    check_stale_step(stale_before, answers.size(), "duplicates behind fills");
    case_end("duplicates behind fills");
  endtask

  // the parser is held on a configuration frame while the reply to the one before it waits for
  // the tx FIFO, which tready low keeps full of read frames. The MAC port must still start a frame
  // whenever the rx FIFO has room for a longest frame, so of 64 rows it fills 32 with four-beat
  // frames and then starts one more. The frames come apart, so that each start is decided with
  // the port idle.
  task automatic rx_room_parser_held();
    frame item;
    frame bad_frames[$];
    host_request items[$];
    int replies_before;
    int stale_before;
    int bad_before;
    int taken = 0;
    case_begin();
    wait_quiet();
    read_counts(stale_before, bad_before);
    replies_before = u_server.replies.size();
    u_server.tx_ready_hold_low = 1;
    for (int i = 0; i < 24; i++)
      items.push_back(load_line(fresh_line(), 1));
    host_cycles(600);

    // two refused configurations, then frames of an unknown kind
    for (int i = 0; i < 2; i++) begin
      item = u_server.config_frame(16'h0000, 1, tick_cycles, timeout_ticks, u_server.slice_mac, u_server.server_mac,
                                   u_server.ethertype);
      u_server.send(item);
    end
    for (int i = 0; i < 16; i++) begin
      item = raw_frame(8'd7, 4, u_server.session);
      item.bad = 1;
      bad_frames.push_back(item);
      u_server.send(item, $time + i * 20_000);
    end
    host_cycles(3000);
    foreach (bad_frames[i])
      if (bad_frames[i].delivered)
        taken++;
    $display("[%0t ps] case rx room: %0d of %0d frames taken with the parser held", $time, taken, bad_frames.size());
    if (taken < 9)
      fail($sformatf("case rx room: the MAC port took %0d four-beat frames with the parser held, expected at least 9",
                     taken));

    u_server.tx_ready_hold_low = 0;
    wait_quiet();
    if (u_server.replies.size() != replies_before + 2)
      fail($sformatf("case rx room: %0d replies to two refused configurations", u_server.replies.size() - replies_before));
    for (int i = replies_before; i < u_server.replies.size(); i++)
      if (u_server.replies[i].status != 8'd1)
        fail($sformatf("case rx room: a refused configuration got reply status %0d", u_server.replies[i].status));
    check_bad_step(bad_before, bad_frames.size(), "rx room");
    case_end("rx room");
  endtask

  // write done notices wait behind a response FIFO and a one-beat queue full of snoop answers,
  // then host_rsp_ready takes a few beats, so that the one-beat answers issue back to back into
  // the little room there is. No answer may be lost or given twice.
  task automatic single_beats_after_stall();
    case_begin();
    for (int round = 0; round < 6; round++) begin
      line_addr_t lines[$];
      host_request stores[$];
      frame dones[$];
      int held_before;
      wait_quiet();
      held_before = u_server.held.size();
      for (int i = 0; i < 4; i++) begin
        lines.push_back(fresh_line());
        u_server.line_fate[lines[i]] = FATE_HOLD;
        stores.push_back(store_line(lines[i], 1));
      end
      wait_held(held_before + 4);
      for (int i = held_before; i < u_server.held.size(); i++)
        dones.push_back(u_server.held[i]);
      foreach (lines[i])
        u_server.line_fate.delete(lines[i]);

      u_host.ready_hold_low = 1;
      for (int i = 0; i < 80; i++)
        void'(u_host.snoop(line_to_address(fresh_line())));
      host_cycles(800);
      foreach (dones[i])
        u_server.release_held_frame(dones[i]);
      host_cycles(300);

      // the host takes round + 1 beats, then none for a while
      @(posedge clk_host);
      u_host.ready_hold_low = 0;
      repeat (round + 1)
        @(posedge clk_host);
      u_host.ready_hold_low = 1;
      host_cycles(300);
      u_host.ready_hold_low = 0;
      foreach (stores[i])
        wait_answered(stores[i]);
    end
    wait_quiet();
    case_end("single beats after a stall");
  endtask

  // error refusals and snoop answers are single beats; with host_rsp_ready low they fill the
  // response FIFO, then the snoop FIFO fills, and no request or snoop may be lost
  task automatic single_beat_flood();
    case_begin();
    u_host.ready_hold_low = 1;
    for (int i = 0; i < 150; i++) begin
      if (i < 90)
        void'(load_line(fresh_line(), 0, 1));
      if (i % 3 == 0)
        void'(store_line(fresh_line(), 0, 1));
      void'(u_host.snoop(line_to_address(fresh_line())));
    end
    host_cycles(3000);
    u_host.ready_hold_low = 0;
    wait_quiet();
    case_end("single-beat flood");
  endtask

  // with scan_mode at 1 every flip-flop runs on scan_clk, so while scan_clk stands still no
  // output may move, whatever the functional clocks and the handshakes do. All resets follow.
  task automatic scan_freeze();
    logic [330:0] held_outputs;
    logic [330:0] now_outputs;
    longint stop;
    bit moved = 0;
    line_addr_t cached[$];
    case_begin();
    for (int i = 0; i < 6; i++) begin
      cached.push_back(fresh_line());
      void'(load_line(cached[i], 1));
    end
    wait_quiet();

    // lines wait at the host port and frames at the MAC port
    u_host.ready_hold_low = 1;
    u_server.tx_ready_hold_low = 1;
    foreach (cached[i])
      void'(load_line(cached[i]));
    for (int i = 0; i < 4; i++)
      void'(load_line(fresh_line()));
    host_cycles(300);
    u_host.frozen = 1;
    u_server.frozen = 1;
    scan_mode = 1;
    #3ns;
    held_outputs = {host_req_ready, host_snp_ready, host_rsp_valid, host_rsp_data, host_rsp_tag, host_rsp_kind, host_rsp_error,
                    host_rsp_last, mac_tx_tvalid, mac_tx_tdata, mac_tx_tlast, mac_rx_tready, scan_out};
    u_host.ready_hold_low = 0;
    u_server.tx_ready_hold_low = 0;
    void'(load_line(fresh_line()));
    void'(u_host.snoop(line_to_address(fresh_line())));
    stop = $time + 400_000;
    while ($time < stop) begin
      @(posedge clk_host or posedge clk_core or posedge clk_mac);
      #1;
      now_outputs = {host_req_ready, host_snp_ready, host_rsp_valid, host_rsp_data, host_rsp_tag, host_rsp_kind, host_rsp_error,
                     host_rsp_last, mac_tx_tvalid, mac_tx_tdata, mac_tx_tlast, mac_rx_tready, scan_out};
      if (now_outputs != held_outputs && !moved) begin
        moved = 1;
        fail("an output moved in scan mode while scan_clk stood still");
      end
    end

    // the state is not trusted after the mode change, so every domain is reset at once
    u_host.ready_hold_low = 1;
    u_server.tx_ready_hold_low = 1;
    host_cycles(2);
    while (on_edge($time))
      #7;
    scan_mode = 0;
    assert_resets(1, 1, 1);
    u_host.frozen = 0;
    u_server.frozen = 0;
    fork
      release_after(0, 4);
      release_after(1, 4);
      release_after(2, 4);
    join
    u_host.ready_hold_low = 0;
    u_server.tx_ready_hold_low = 0;
    u_server.extend_fuzzy($time + 1_000_000);
    core_cycles(300);
    configure(new_session(), 1, 1024, 255);
    foreach (cached[i])
      void'(load_line(cached[i], 1));
    wait_quiet();
    case_end("scan freeze");
  endtask
