  // checks shared by the runs

  function automatic void check_reads(line_addr_t lines[$], int expected, string when);
    foreach (lines[i]) begin
      int count = scoreboard.read_frame_count(lines[i]);
      if (count != expected)
        fail($sformatf("line %011h has %0d read frames %s, expected %0d", line_to_address(lines[i]), count, when, expected));
    end
  endfunction

  function automatic void shuffle(ref line_addr_t lines[$]);
    for (int i = lines.size() - 1; i > 0; i--) begin
      int j = rng_range(0, i);
      line_addr_t swap = lines[i];
      lines[i] = lines[j];
      lines[j] = swap;
    end
  endfunction

  function automatic host_request load_line(line_addr_t line, bit expect_data = 0, bit expect_error = 0);
    host_request item = u_host.load(line_to_address(line));
    item.expect_data = expect_data;
    item.expect_error = expect_error;
    return item;
  endfunction

  function automatic host_request store_line(line_addr_t line, bit expect_data = 0, bit expect_error = 0);
    host_request item = u_host.store(line_to_address(line), 2'(rng_range(0, 3)), rng32()[15:0] | 16'h0001, random_beat());
    item.expect_data = expect_data;
    item.expect_error = expect_error;
    return item;
  endfunction

  task automatic wait_reads(line_addr_t line, int count, longint limit = 20_000_000);
    longint start = $time;
    while (scoreboard.read_frame_count(line) < count) begin
      host_cycles(2);
      if ($time - start > limit) begin
        fail($sformatf("no read frame for line %011h within %0d ns", line_to_address(line), limit / 1000));
        return;
      end
    end
  endtask

  task automatic run_traffic(int requests, longint limit = 100_000_000);
    int target = u_host.headers_accepted + requests;
    longint start = $time;
    traffic_on = 1;
    while (u_host.headers_accepted < target && $time - start < limit)
      host_cycles(16);
    traffic_on = 0;
  endtask

  // hits on lines warmed without victims, back to back

  task automatic test_hits();
    line_addr_t lines[$];
    line_addr_t others[$];
    line_addr_t snooped[$];
    int sets[$];
    limit_ps = 120_000_000;
    start_slice();
    u_server.delay_min_ps = 60_000;
    u_server.delay_max_ps = 200_000;

    for (int s = 0; s < 24; s++) begin
      sets.push_back((s * 5) % 128);
      for (int way = 0; way < 4; way++)
        lines.push_back(fresh_line((s * 5) % 128));
    end
    foreach (lines[i])
      void'(load_line(lines[i]));
    wait_quiet();
    check_reads(lines, 1, "after the first pass");

    // back-to-back hits, with a reserved opcode now and then
    u_host.max_line_cycles = 0;
    repeat (2) begin
      shuffle(lines);
      foreach (lines[i]) begin
        void'(load_line(lines[i], 1));
        if (i % 37 == 5)
          void'(u_host.reserved(2'(rng_range(2, 3)), line_to_address(lines[i])));
      end
      wait_quiet();
    end
    check_reads(lines, 1, "after two passes of hits");
    if (u_host.max_line_cycles != 4)
      fail($sformatf("a response line took %0d host cycles with host_rsp_ready high", u_host.max_line_cycles));

    // hits under response back-pressure
    u_host.ready_percent = 35;
    shuffle(lines);
    foreach (lines[i])
      void'(load_line(lines[i], 1));
    wait_quiet();
    u_host.ready_percent = 100;
    check_reads(lines, 1, "after hits under back-pressure");

    // snoops among back-to-back hits, after which the snooped lines miss
    for (int i = 0; i < 8; i++)
      snooped.push_back(lines[i * 11]);
    shuffle(lines);
    foreach (lines[i]) begin
      void'(load_line(lines[i]));
      if (i % 12 == 6 && i / 12 < snooped.size())
        snoop_and_write(snooped[i / 12], rng_range(0, 150) * 1000);
    end
    wait_quiet();
    foreach (snooped[i])
      void'(load_line(snooped[i]));
    wait_quiet();

    // a load that the snoop overtook may have read the line once more without installing it
    foreach (snooped[i])
      if (scoreboard.read_frame_count(snooped[i]) < 2)
        fail($sformatf("line %011h hit after its snoop", line_to_address(snooped[i])));

    // a fill meets lookups of its own set and of others. Each round takes a set of its own and
    // looks up only lines of that set that are surely valid before the fill lands.
    for (int i = sets.size() - 1; i > 0; i--) begin
      int j = rng_range(0, i);
      int swap = sets[i];
      sets[i] = sets[j];
      sets[j] = swap;
    end
    for (int i = 0; i < lines.size(); i++) begin
      bit spare = 1;
      for (int round = 0; round < 10; round++)
        if (lines[i][7:1] == sets[round])
          spare = 0;
      if (spare)
        others.push_back(lines[i]);
    end
    for (int round = 0; round < 10; round++) begin
      int set = sets[round];
      line_addr_t newcomer = fresh_line(set);
      line_addr_t same_set[$];
      host_request first;
      foreach (lines[i])
        if (lines[i][7:1] == set)
          same_set.push_back(lines[i]);
      first = load_line(newcomer);
      for (int i = 0; i < 12; i++) begin
        if (i % 3 == 0)
          void'(load_line(same_set[rng_range(0, same_set.size() - 1)]));
        else
          void'(load_line(others[rng_range(0, others.size() - 1)]));
        if (i == 5 && round % 2 == 1)
          random_store(others[rng_range(0, others.size() - 1)]);
      end
      wait_answered(first);
      void'(load_line(newcomer, 1));
      foreach (same_set[i])
        void'(load_line(same_set[i], 1));
      wait_quiet();
      if (scoreboard.read_frame_count(newcomer) != 1)
        fail($sformatf("line %011h was loaded after its fill and missed again", line_to_address(newcomer)));
    end

    case_p1(others);
    case_p4();
    case_p5();
  endtask

  // coalescing misses, misses to distinct lines back to back, victims in one set

  task automatic test_misses();
    line_addr_t coalesced[$];
    line_addr_t distinct[$];
    line_addr_t crowded[$];
    limit_ps = 120_000_000;
    start_slice();
    u_server.delay_min_ps = 150_000;
    u_server.delay_max_ps = 400_000;

    for (int group = 0; group < 8; group++) begin
      line_addr_t line = fresh_line();
      int count = rng_range(2, 8);
      coalesced.push_back(line);
      repeat (count)
        void'(load_line(line, 1));
    end
    wait_quiet();
    check_reads(coalesced, 1, "after loads back to back to one line");

    // six lines in turn, so that each load's neighbours are loads of other lines
    coalesced.delete();
    for (int i = 0; i < 6; i++)
      coalesced.push_back(fresh_line());
    repeat (4)
      foreach (coalesced[i])
        void'(load_line(coalesced[i], 1));
    wait_quiet();
    check_reads(coalesced, 1, "after interleaved loads to six lines");

    for (int i = 0; i < 150; i++)
      distinct.push_back(fresh_line());
    foreach (distinct[i])
      void'(load_line(distinct[i], 1));
    wait_quiet();
    check_reads(distinct, 1, "after back-to-back misses to distinct lines");

    for (int i = 0; i < 10; i++)
      crowded.push_back(fresh_line(77));
    foreach (crowded[i])
      void'(load_line(crowded[i], 1));
    wait_quiet();
    repeat (3) begin
      shuffle(crowded);
      foreach (crowded[i])
        void'(load_line(crowded[i], 1));
    end
    wait_quiet();

    // mixed loads with back-pressure on every channel
    traffic_pool = distinct;
    traffic_load = 100;
    traffic_store = 0;
    traffic_snoop = 0;
    traffic_fresh = 15;
    u_host.ready_percent = 70;
    u_server.tx_ready_percent = 75;
    u_server.rx_gap_percent = 15;
    u_host.request_gap_percent = 10;
    run_traffic(700);
    u_host.ready_percent = 100;
    u_server.tx_ready_percent = 100;
    u_server.rx_gap_percent = 0;
    u_host.request_gap_percent = 0;
    wait_quiet();

    case_p6();
    case_p7();
  endtask

  // write-through stores against loads, hits and open entries

  task automatic test_stores();
    line_addr_t line;
    line_addr_t pairs[$];
    limit_ps = 120_000_000;
    start_slice();
    u_server.delay_min_ps = 100_000;
    u_server.delay_max_ps = 400_000;

    // a small pool, so that loads and stores keep meeting on lines and sets
    for (int set = 0; set < 3; set++)
      for (int way = 0; way < 5; way++)
        traffic_pool.push_back(fresh_line(set * 40 + 9));
    traffic_load = 45;
    traffic_store = 45;
    traffic_snoop = 0;
    traffic_fresh = 10;
    u_host.request_gap_percent = 20;
    run_traffic(700);
    u_host.request_gap_percent = 0;
    wait_quiet();

    // a store closes the open entry of a waiting load
    for (int round = 0; round < 4; round++) begin
      line = fresh_line();
      u_server.line_delay[line] = 700_000;
      void'(load_line(line, 1));
      void'(load_line(line, 1));
      wait_reads(line, 1);
      void'(store_line(line, 1));
      u_server.line_delay.delete(line);
      void'(load_line(line, 1));
      wait_quiet();
      void'(load_line(line, 1));
      wait_quiet();
      if (scoreboard.read_frame_count(line) != 2)
        fail($sformatf("line %011h has %0d read frames, expected 2: one before the store and one after it",
                       line_to_address(line), scoreboard.read_frame_count(line)));
    end

    // a load that hits, then a store right behind it
    for (int round = 0; round < 4; round++) begin
      line = fresh_line();
      void'(load_line(line, 1));
      wait_quiet();
      void'(load_line(line, 1));
      void'(store_line(line, 1));
      void'(load_line(line, 1));
      wait_quiet();
    end

    // two stores to one line, with write done frames in any order
    u_server.in_order = 0;
    u_server.delay_min_ps = 50_000;
    u_server.delay_max_ps = 600_000;
    for (int i = 0; i < 16; i++) begin
      line = fresh_line();
      pairs.push_back(line);
      void'(store_line(line, 1));
      void'(store_line(line, 1));
      if (i % 4 == 3)
        void'(load_line(line, 1));
    end
    wait_quiet();
    foreach (pairs[i])
      void'(load_line(pairs[i], 1));
    wait_quiet();
    u_server.in_order = 1;

    // stores among hits in the same sets, with back-pressure
    u_host.ready_percent = 60;
    u_server.tx_ready_percent = 70;
    traffic_fresh = 5;
    run_traffic(400);
    u_host.ready_percent = 100;
    u_server.tx_ready_percent = 100;
    wait_quiet();

    case_m7();
    single_beats_after_stall();
  endtask

  // snoops of cached lines and of lines in flight, and a snoop overtaking a queued load

  task automatic test_snoops();
    line_addr_t lines[$];
    line_addr_t flight[$];
    line_addr_t filler[$];
    line_addr_t line;
    host_request queued;
    host_request item;
    limit_ps = 120_000_000;
    start_slice();
    u_server.delay_min_ps = 80_000;
    u_server.delay_max_ps = 250_000;

    // cached lines
    for (int i = 0; i < 16; i++)
      lines.push_back(fresh_line());
    foreach (lines[i])
      void'(load_line(lines[i], 1));
    wait_quiet();
    foreach (lines[i])
      snoop_and_write(lines[i], rng_range(0, 200) * 1000);
    wait_quiet();
    foreach (lines[i])
      void'(load_line(lines[i], 1));
    wait_quiet();
    check_reads(lines, 2, "after a snoop of the cached line");

    // lines in flight, whose waiters get the line read before the write, which is not installed
    for (int i = 0; i < 6; i++) begin
      line = fresh_line();
      flight.push_back(line);
      u_server.line_delay[line] = 600_000;
      void'(load_line(line, 1));
      void'(load_line(line, 1));
    end
    foreach (flight[i]) begin
      wait_reads(flight[i], 1);
      snoop_and_write(flight[i], 50_000);
    end
    wait_quiet();
    foreach (flight[i]) begin
      u_server.line_delay.delete(flight[i]);
      void'(load_line(flight[i], 1));
    end
    wait_quiet();
    check_reads(flight, 2, "after a snoop of the line in flight");

    // a snoop overtakes a load held in the request FIFO behind a full miss table
    for (int round = 0; round < 3; round++) begin
      filler.delete();
      for (int i = 0; i < 70; i++) begin
        filler.push_back(fresh_line());
        u_server.line_delay[filler[i]] = 1_500_000;
        void'(load_line(filler[i], 1));
      end
      line = fresh_line();
      queued = load_line(line);
      while (!queued.accepted)
        host_cycles(1);
      u_host.hold_line(line);
      item = u_host.snoop(line_to_address(line));
      wait_answered(item);
      wait_reads(line, 1, 30_000_000);
      scoreboard.other_write(item.record, random_line_data(), $time);
      u_host.release_line(line);
      void'(load_line(line, 1));
      wait_quiet();
      foreach (filler[i])
        u_server.line_delay.delete(filler[i]);
      if (scoreboard.read_frame_count(line) != 2)
        fail($sformatf("line %011h, loaded before a snoop that overtook it, was installed", line_to_address(line)));
    end

    // a snoop against the fill of its line, swept over the fill's arrival
    for (int step = 0; step < 16; step++) begin
      line = fresh_line();
      u_server.line_delay[line] = 200_000;
      void'(load_line(line, 1));
      wait_reads(line, 1);
      wait_ps(200_000 - 30_000 + step * 4_000);
      snoop_and_write(line, rng_range(0, 60) * 1000);
      wait_quiet();
      u_server.line_delay.delete(line);
      void'(load_line(line, 1));
      wait_quiet();
      if (scoreboard.read_frame_count(line) != 2)
        fail($sformatf("line %011h stayed valid after its snoop", line_to_address(line)));
    end

    // random loads, stores and snoops on a few lines
    for (int i = 0; i < 12; i++)
      traffic_pool.push_back(fresh_line(i % 4));
    traffic_load = 55;
    traffic_store = 25;
    traffic_snoop = 20;
    traffic_fresh = 5;
    u_host.ready_percent = 70;
    u_host.request_gap_percent = 15;
    u_host.snoop_gap_percent = 30;
    u_server.rx_gap_percent = 10;
    run_traffic(500);
    u_host.ready_percent = 100;
    u_host.request_gap_percent = 0;
    u_host.snoop_gap_percent = 0;
    u_server.rx_gap_percent = 0;
    wait_quiet();

    case_m6();
    case_m5();
    case_p8();
  endtask

  // each server fault on lines of its own, the expiry race and a late answer across a core reset

  task automatic test_timeouts();
    fate_t fates[$];
    line_addr_t fault_lines[$];
    fate_t fault_of[$];
    host_request loads[$];
    host_request stores[$];
    line_addr_t race[$];
    line_addr_t line;
    line_addr_t held_x;
    line_addr_t held_y;
    longint expiry_low;
    longint expiry_high;
    int reads_before[$];
    int tick = 64;
    int timeout = 8;
    void'($value$plusargs("tick=%d", tick));
    void'($value$plusargs("timeout=%d", timeout));
    limit_ps = 150_000_000;
    start_slice(tick, timeout);

    // the tick period in use may run out once more before the new one applies
    core_cycles(1100);
    expiry_low = (timeout - 1) * tick * CORE_PS;
    expiry_high = (timeout + 1) * tick * CORE_PS;
    u_server.delay_min_ps = 40_000;
    u_server.delay_max_ps = 120_000;
    u_server.late_ps = 3_000_000;

    fates = '{FATE_DROP, FATE_LATE, FATE_ERROR, FATE_DUPLICATE, FATE_WRONG_SESSION, FATE_WRONG_GENERATION,
              FATE_WRONG_ADDRESS, FATE_WRONG_ENTRY, FATE_BAD_TYPE, FATE_SHORT};
    foreach (fates[f]) begin
      for (int i = 0; i < 2; i++) begin
        bit good = fates[f] == FATE_DUPLICATE;
        line = fresh_line();
        fault_lines.push_back(line);
        fault_of.push_back(fates[f]);
        u_server.line_fate[line] = fates[f];
        loads.push_back(load_line(line, good, !good));
        if (i == 1)
          loads.push_back(load_line(line, good, !good));
        line = fresh_line();
        u_server.line_fate[line] = fates[f];
        stores.push_back(store_line(line, good, !good));
      end
    end
    wait_quiet();

    // timeout errors come between the expiry bounds
    foreach (loads[i]) begin
      request_record record = loads[i].record;
      if (!loads[i].accepted)
        continue;
      if (record.answered_error && u_server.line_fate[record.line] != FATE_ERROR) begin
        longint took = record.answer_ps - record.accept_ps;
        if (took < expiry_low || took > expiry_high + 300_000)
          fail($sformatf("%s timed out after %0d ns, expected %0d to %0d ns", record.describe(), took / 1000,
                         expiry_low / 1000, (expiry_high + 300_000) / 1000));
      end
    end
    foreach (stores[i]) begin
      request_record record = stores[i].record;
      if (!stores[i].accepted)
        continue;
      if (record.answered_error && u_server.line_fate[record.line] != FATE_ERROR) begin
        longint took = record.answer_ps - record.accept_ps;
        if (took < expiry_low || took > expiry_high + 300_000)
          fail($sformatf("%s timed out after %0d ns, expected %0d to %0d ns", record.describe(), took / 1000,
                         expiry_low / 1000, (expiry_high + 300_000) / 1000));
      end
    end

    // nothing from a faulted answer was installed, so each line misses once more
    foreach (fault_lines[i]) begin
      reads_before.push_back(scoreboard.read_frame_count(fault_lines[i]));
      u_server.line_fate.delete(fault_lines[i]);
      void'(load_line(fault_lines[i], 1));
    end
    wait_quiet();
    foreach (fault_lines[i]) begin
      int expected = reads_before[i] + (fault_of[i] == FATE_DUPLICATE ? 0 : 1);
      if (scoreboard.read_frame_count(fault_lines[i]) != expected)
        fail($sformatf("line %011h has %0d read frames after its fault, expected %0d",
                       line_to_address(fault_lines[i]), scoreboard.read_frame_count(fault_lines[i]), expected));
    end
    reconfigure();

    // answers swept across the expiry tick while host_rsp_ready is low
    u_host.ready_hold_low = 1;
    for (int i = 0; i < 28; i++) begin
      line = fresh_line();
      race.push_back(line);
      u_server.line_delay[line] = 400_000 + i * 10_000;
      u_server.race_lines[line] = 1;
      void'(load_line(line));
    end
    host_cycles(300);
    foreach (race[i])
      if (i % 3 == 0)
        void'(load_line(race[i]));
    host_cycles(500);
    for (int i = 0; i < 6; i++)
      void'(load_line(fresh_line()));
    host_cycles(2500);
    u_host.ready_hold_low = 0;
    wait_quiet();
    foreach (race[i]) begin
      u_server.line_delay.delete(race[i]);
      void'(load_line(race[i], 1));
    end
    wait_quiet();
    reconfigure();

    // every fault now and then under mixed traffic. The longer timeout keeps a queue of answers
    // from expiring entries, which would make the stale count uncertain.
    configure(u_server.session, 1, 128, 8);
    core_cycles(200);
    u_server.late_ps = 4_000_000;
    for (int i = 0; i < 16; i++)
      traffic_pool.push_back(fresh_line(i % 5));
    traffic_load = 55;
    traffic_store = 30;
    traffic_snoop = 10;
    traffic_fresh = 30;
    u_server.random_fault_percent = 8;
    u_host.ready_percent = 80;
    run_traffic(400);
    u_server.random_fault_percent = 0;
    u_host.ready_percent = 100;
    wait_quiet();
    reconfigure();
    configure(u_server.session, 1, tick, timeout);

    // answers held across a core reset, one released before the new session and one after
    held_x = fresh_line();
    held_y = fresh_line();
    u_server.line_fate[held_x] = FATE_HOLD;
    u_server.line_fate[held_y] = FATE_HOLD;
    void'(load_line(held_x));
    void'(load_line(held_y));
    wait_reads(held_x, 1);
    wait_reads(held_y, 1);
    host_cycles(20);
    pulse_resets(0, 1, 0);
    u_server.line_fate.delete(held_x);
    u_server.line_fate.delete(held_y);
    core_cycles(300);
    u_server.release_held_line(held_y);
    core_cycles(100);
    configure(new_session(), 1, 64, 8);
    void'(store_line(held_x, 1));
    wait_quiet(20_000_000, 0);
    u_server.release_held_line(held_x);
    wait_quiet();
    void'(load_line(held_x, 1));
    void'(load_line(held_y, 1));
    wait_quiet();
    reconfigure();

    // the shortest timeouts come last, since the expiry bounds of the scoreboard follow the
    // shortest one of the run
    case_m3();
    configure(u_server.session, 1, tick, timeout);
    core_cycles(1200);
    case_m2();
    case_m1();
    case_m4();
    case_p2();
  endtask

  // configuration, the inactive slice, receive rules and counts, new addresses and sessions

  function automatic frame raw_frame(logic [7:0] kind, int beats, logic [15:0] session);
    frame item = new(beats);
    item.header(u_server.slice_mac, u_server.server_mac, u_server.ethertype, kind);
    item.put(16, 2, session);
    item.put(20, 6, 48'h0000_1234_5640);
    return item;
  endfunction

  task automatic test_config();
    line_addr_t cached[$];
    line_addr_t line;
    frame item;
    host_request items[$];
    logic [15:0] first_session;
    int reads;
    int writes;
    limit_ps = 100_000_000;
    power_on();

    // with no session yet, misses and stores are answered at once with errors and nothing is sent
    for (int i = 0; i < 6; i++) begin
      items.push_back(load_line(fresh_line(), 0, 1));
      items.push_back(store_line(fresh_line(), 0, 1));
    end
    void'(u_host.reserved(2'd2, line_to_address(fresh_line())));
    void'(u_host.reserved(2'd3, line_to_address(fresh_line())));
    wait_quiet();
    foreach (items[i])
      if (items[i].accepted)
        if (items[i].record.answer_ps - items[i].record.accept_ps > 1_000_000)
          fail($sformatf("%s took %0d ns to be refused", items[i].record.describe(),
                         (items[i].record.answer_ps - items[i].record.accept_ps) / 1000));
    if (u_server.read_frames != 0 || u_server.write_frames != 0)
      fail($sformatf("the slice sent %0d read and %0d write frames before it was configured", u_server.read_frames, u_server.write_frames));

    // frames that break the receive rules, and answers with no session set
    item = u_server.config_frame(16'h4321, 1, 1024, 255, u_server.slice_mac, u_server.server_mac, u_server.ethertype);
    item.put(0, 6, 48'h0200_0000_0009);
    item.bad = 1;
    u_server.send(item);
    item = u_server.config_frame(16'h4321, 1, 1024, 255, u_server.slice_mac, u_server.server_mac, u_server.ethertype);
    item.put(12, 2, 16'h88b6);
    item.bad = 1;
    u_server.send(item);
    item = raw_frame(8'd7, 4, 16'h4321);
    item.bad = 1;
    u_server.send(item);
    item = raw_frame(8'd0, 4, 16'h4321);
    item.bad = 1;
    u_server.send(item);
    item = raw_frame(FRAME_READ_DATA, 4, 16'h4321);
    item.bad = 1;
    u_server.send(item);
    item = u_server.config_frame(16'h4321, 1, 1024, 255, u_server.slice_mac, u_server.server_mac, u_server.ethertype);
    item.resize(3);
    item.bad = 1;
    u_server.send(item);
    item = u_server.config_frame(16'h4321, 1, 1024, 255, u_server.slice_mac, u_server.server_mac, u_server.ethertype);
    item.keep[2] = 16'h7fff;
    item.bad = 1;
    u_server.send(item);
    item = raw_frame(FRAME_READ_DATA, 33, 16'h4321);
    item.bad = 1;
    u_server.send(item);
    item = raw_frame(FRAME_READ_DATA, 6, 16'h4321);
    item.stale = 1;
    u_server.send(item);
    item = raw_frame(FRAME_WRITE_DONE, 4, 16'h4321);
    item.stale = 1;
    u_server.send(item);
    wait_quiet();

    // session 0 is refused, then a broadcast configuration is taken
    configure(16'h0000, 1, 1024, 255);
    first_session = new_session();
    configure(first_session, 1, 1024, 255, 1, 1);

    for (int i = 0; i < 12; i++) begin
      line = fresh_line(i * 9);
      cached.push_back(line);
      void'(load_line(line, 1));
      void'(store_line(fresh_line(), 1));
    end
    wait_quiet();

    // new addresses and EtherType, after which frames under the old ones are bad
    configure(first_session, 1, 2000, 200, 1, 0, 48'h0200_0000_0031, 48'h0200_0000_0032, 16'h88b7);
    u_server.settle_config();
    for (int i = 0; i < 8; i++) begin
      line = fresh_line(i * 9 + 3);
      cached.push_back(line);
      void'(load_line(line, 1));
      void'(store_line(fresh_line(), 1));
    end
    line = fresh_line(101);
    u_server.line_fate[line] = FATE_LONG;
    void'(load_line(line, 1));
    wait_quiet();
    item = raw_frame(FRAME_READ_DATA, 6, first_session);
    item.put(12, 2, 16'h88b5);
    item.bad = 1;
    u_server.send(item);
    item = raw_frame(FRAME_READ_DATA, 6, first_session);
    item.put(0, 6, 48'h0200_0000_0001);
    item.bad = 1;
    u_server.send(item);
    wait_quiet();
    reconfigure();

    // while disabled, hits are served, misses and stores are refused and nothing is sent
    configure(first_session, 0, 2000, 200);
    reads = u_server.read_frames;
    writes = u_server.write_frames;
    items.delete();
    foreach (cached[i])
      void'(load_line(cached[i], 1));
    for (int i = 0; i < 8; i++) begin
      items.push_back(load_line(fresh_line(), 0, 1));
      items.push_back(store_line(cached[i], 0, 1));
    end
    wait_quiet();
    foreach (items[i])
      if (items[i].accepted)
        if (items[i].record.answer_ps - items[i].record.accept_ps > 1_000_000)
          fail($sformatf("%s took %0d ns to be refused", items[i].record.describe(),
                         (items[i].record.answer_ps - items[i].record.accept_ps) / 1000));
    if (u_server.read_frames != reads || u_server.write_frames != writes)
      fail("the slice sent request frames while disabled");
    single_beat_flood();

    // enabled under a new session, an answer under the old one is stale
    configure(new_session(), 1, 1024, 255);
    item = raw_frame(FRAME_READ_DATA, 6, first_session);
    item.stale = 1;
    u_server.send(item);
    for (int i = 0; i < 8; i++) begin
      void'(load_line(fresh_line(), 1));
      void'(store_line(cached[i], 1));
      void'(load_line(cached[i], 1));
    end
    wait_quiet();

    // a tick period of 0 has no meaning given to it, so only consistent answers are asked for,
    // and the next configuration must bring the timeouts back. The tick period in use runs out
    // first.
    configure(u_server.session, 1, 0, 255);
    core_cycles(1200);
    for (int i = 0; i < 8; i++) begin
      void'(load_line(fresh_line()));
      void'(store_line(fresh_line()));
    end
    wait_quiet();
    configure(u_server.session, 1, 1024, 255);
    for (int i = 0; i < 8; i++) begin
      void'(load_line(fresh_line(), 1));
      void'(store_line(fresh_line(), 1));
    end
    wait_quiet();
    rx_room_parser_held();
    scan_freeze();
  endtask

  // more misses than entries, more waiters than records, back-pressure everywhere

  task automatic test_full();
    line_addr_t lines[$];
    line_addr_t line;
    limit_ps = 150_000_000;
    start_slice();

    u_server.delay_min_ps = 2_000_000;
    u_server.delay_max_ps = 2_000_000;
    for (int i = 0; i < 120; i++) begin
      lines.push_back(fresh_line());
      void'(load_line(lines[i], 1));
    end
    wait_quiet();
    check_reads(lines, 1, "with the miss table full");

    u_server.delay_min_ps = 1_500_000;
    u_server.delay_max_ps = 1_500_000;
    line = fresh_line();
    for (int i = 0; i < 90; i++) begin
      void'(load_line(line, 1));
      if (i % 10 == 9)
        void'(load_line(fresh_line(), 1));
    end
    wait_quiet();

    u_server.delay_min_ps = 500_000;
    u_server.delay_max_ps = 900_000;
    u_host.ready_percent = 50;
    u_server.tx_ready_percent = 60;
    u_server.rx_gap_percent = 20;
    traffic_pool = lines;
    traffic_load = 85;
    traffic_store = 15;
    traffic_snoop = 0;
    traffic_fresh = 60;
    traffic_depth = 40;
    run_traffic(400);
    wait_quiet();
    u_host.ready_percent = 100;
    u_server.tx_ready_percent = 100;
    u_server.rx_gap_percent = 0;

    // responses held back at the host port with hits, misses and stores open
    u_server.delay_min_ps = 100_000;
    u_server.delay_max_ps = 300_000;
    u_host.ready_hold_low = 1;
    for (int i = 0; i < 120; i++) begin
      if (i % 4 == 0)
        void'(load_line(fresh_line(), 1));
      else if (i % 4 == 1)
        void'(store_line(lines[rng_range(0, lines.size() - 1)], 1));
      else
        void'(load_line(lines[rng_range(0, lines.size() - 1)], 1));
    end
    host_cycles(4000);
    u_host.ready_hold_low = 0;
    wait_quiet();

    duplicates_every_entry();
    duplicates_behind_fills();
    case_p3();
  endtask

  // resets

  // the time at which to assert a reset so that it is seen in beat "beat" of a transfer
  task automatic reset_point(int channel, int beat, output longint at, output bit found);
    longint start = $time;
    int previous_count;
    found = 1;
    case (channel)
      0: begin
        random_store(traffic_pool[rng_range(0, traffic_pool.size() - 1)]);
        if (beat == 0) begin
          previous_count = u_host.store_offers;
          while (u_host.store_offers == previous_count && $time - start < 20_000_000) begin
            @(negedge clk_host);
            #1;
          end
          at = u_host.last_store_offer_ps + rng_range(50, 400);
        end else begin
          previous_count = u_host.store_headers;
          while (u_host.store_headers == previous_count && $time - start < 20_000_000) begin
            @(posedge clk_host);
            #1;
          end
          at = u_host.last_store_header_ps + (beat - 1) * HOST_PS + rng_range(100, 900);
        end
      end
      1: begin
        if (beat == 0) begin
          while (u_host.in_line)
            @(posedge clk_host);
          u_host.ready_hold_low = 1;
          while (!host_rsp_valid && $time - start < 20_000_000) begin
            @(posedge clk_host);
            #1;
          end
          at = $time + rng_range(50, 400);
        end else begin
          previous_count = u_host.load_lines_started;
          while (u_host.load_lines_started == previous_count && $time - start < 20_000_000) begin
            @(posedge clk_host);
            #1;
          end
          at = u_host.last_load_line_ps + (beat - 1) * HOST_PS + rng_range(100, 900);
        end
      end
      2: begin
        if (beat == 0) begin
          while (u_server.tx_in_frame)
            @(posedge clk_mac);
          u_server.tx_ready_hold_low = 1;
          while (!mac_tx_tvalid && $time - start < 20_000_000) begin
            @(posedge clk_mac);
            #1;
          end
          at = $time + rng_range(50, 500);
        end else begin
          previous_count = u_server.tx_frames_started;
          while (u_server.tx_frames_started == previous_count && $time - start < 20_000_000) begin
            @(posedge clk_mac);
            #1;
          end
          at = u_server.last_tx_start_ps + (beat - 1) * MAC_PS + rng_range(100, 1100);
        end
      end
      default: begin
        if (beat == 0) begin
          previous_count = u_server.rx_frames_shown;
          while (u_server.rx_frames_shown == previous_count && $time - start < 20_000_000) begin
            @(negedge clk_mac);
            #1;
          end
          at = u_server.last_rx_show_ps + rng_range(50, 500);
        end else begin
          previous_count = u_server.rx_frames_started;
          while (u_server.rx_frames_started == previous_count && $time - start < 20_000_000) begin
            @(posedge clk_mac);
            #1;
          end
          at = u_server.last_rx_start_ps + (beat - 1) * MAC_PS + rng_range(100, 1100);
        end
      end
    endcase
    if ($time - start >= 20_000_000) begin
      found = 0;
      fail($sformatf("no transfer on channel %0d to place a reset in within 20 us", channel));
    end
  endtask

  // the first accesses after a reset are offered in its first cycle and taken within sixteen
  // cycles of the slower clock of their FIFO
  task automatic probe_after(bit host, bit core, bit mac);
    host_request load_probe;
    host_request snoop_probe;
    frame frame_probe;
    longint host_side_ps = 0;
    longint mac_side_ps = 0;
    bit check_host = host || core;
    if (check_host) begin
      load_probe = new();
      load_probe.kind = KIND_LOAD;
      load_probe.address = line_to_address(fresh_line());
      u_host.request_queue.push_front(load_probe);
      snoop_probe = u_host.snoop(line_to_address(fresh_line()));
    end
    if (mac) begin
      frame_probe = raw_frame(FRAME_WRITE_DONE, 4, 16'h0000);
      frame_probe.put(12, 2, 16'h1111);
      frame_probe.bad = 1;
      u_server.send(frame_probe, 0);
    end
    while ((host && rst_host_n == 0) || (core && rst_core_n == 0) || (mac && rst_mac_n == 0))
      @(posedge clk_core);
    if (host)
      host_side_ps = release_host_ps;
    if (core && release_core_ps > host_side_ps)
      host_side_ps = release_core_ps;
    if (mac)
      mac_side_ps = release_mac_ps;
    if (core && release_core_ps > mac_side_ps)
      mac_side_ps = release_core_ps;
    fork
      if (check_host) begin
        longint bound = host_side_ps + 16 * CORE_PS + 3 * HOST_PS;
        while (!load_probe.accepted && !load_probe.cancelled && $time < bound + 200_000)
          @(posedge clk_host);
        if (load_probe.accepted) begin
          if (load_probe.record.accept_ps > bound)
            fail($sformatf("request offered after the reset ending at %0t ps was taken at %0t ps", host_side_ps,
                           load_probe.record.accept_ps));
        end else if (!load_probe.cancelled) begin
          fail($sformatf("request offered after the reset ending at %0t ps was not taken within %0d ns",
                         host_side_ps, (bound - host_side_ps) / 1000));
        end
      end
      if (check_host) begin
        longint bound = host_side_ps + 16 * CORE_PS + 3 * HOST_PS;
        while (!snoop_probe.accepted && !snoop_probe.cancelled && $time < bound + 200_000)
          @(posedge clk_host);
        if (snoop_probe.accepted)
          if (snoop_probe.offered_ps <= host_side_ps + HOST_PS && snoop_probe.record.accept_ps > bound)
            fail($sformatf("snoop offered after the reset ending at %0t ps was taken at %0t ps", host_side_ps,
                         snoop_probe.record.accept_ps));
      end
      if (mac) begin
        longint bound = mac_side_ps + 18 * MAC_PS;
        while (frame_probe.first_beat_ps < 0 && $time < bound + 200_000)
          @(posedge clk_mac);
        if (frame_probe.first_beat_ps < 0 || frame_probe.first_beat_ps > bound)
          fail($sformatf("frame offered after the reset ending at %0t ps was not taken within %0d ns",
                         mac_side_ps, (bound - mac_side_ps) / 1000));
      end
    join
  endtask

  function automatic bit on_edge(longint t);
    return (t - HOST_EDGE_PS) % HOST_PS == 0 || (t - CORE_EDGE_PS) % CORE_PS == 0 || (t - MAC_EDGE_PS) % MAC_PS == 0;
  endfunction

  task automatic reset_at(int channel, int beat, bit host, bit core, bit mac);
    longint at;
    bit found;
    reset_point(channel, beat, at, found);
    if (!found) begin
      u_host.ready_hold_low = 0;
      u_server.tx_ready_hold_low = 0;
      return;
    end
    wait_ps(at - $time);
    while (on_edge($time))
      #7;
    assert_resets(host, core, mac);
    u_host.ready_hold_low = 0;
    u_server.tx_ready_hold_low = 0;
    fork
      if (host) release_after(0, 2);
      if (core) release_after(1, 2);
      if (mac) release_after(2, 2);
      probe_after(host, core, mac);
    join
    u_server.extend_fuzzy($time + 1_000_000);
    if (core)
      configure(new_session(), 1, tick_cycles, timeout_ticks);
  endtask

  task automatic reset_traffic();
    for (int i = 0; i < 24; i++)
      traffic_pool.push_back(fresh_line(i % 6));
    traffic_load = 55;
    traffic_store = 30;
    traffic_snoop = 10;
    traffic_fresh = 30;
    traffic_depth = 6;
    u_server.delay_min_ps = 60_000;
    u_server.delay_max_ps = 150_000;
    traffic_on = 1;
    host_cycles(600);
  endtask

  task automatic test_reset_alone();
    bit host = test_name == "reset_host";
    bit core = test_name == "reset_core";
    bit mac = test_name == "reset_mac";
    line_addr_t held[$];
    line_addr_t cached[$];
    limit_ps = 150_000_000;
    start_slice(256, 8);

    // answers to entries that a host reset closed still match them, so none is stale
    if (host) begin
      configure(u_server.session, 1, 1024, 255);
      for (int i = 0; i < 8; i++) begin
        held.push_back(fresh_line());
        u_server.line_fate[held[i]] = FATE_HOLD;
        if (i % 2 == 0)
          void'(load_line(held[i]));
        else
          void'(store_line(held[i]));
      end
      host_cycles(300);
      pulse_resets(1, 0, 0);
      host_cycles(300);
      foreach (held[i]) begin
        u_server.line_fate.delete(held[i]);
        u_server.release_held_line(held[i]);
      end
      wait_quiet();
      reconfigure();
      configure(u_server.session, 1, 256, 8);
    end

    // the tags are swept, so lines cached before a host or core reset miss after it, and a
    // MAC reset keeps them
    for (int i = 0; i < 12; i++) begin
      cached.push_back(fresh_line(i * 7));
      void'(load_line(cached[i], 1));
    end
    wait_quiet();
    pulse_resets(host, core, mac);
    if (core)
      configure(new_session(), 1, tick_cycles, timeout_ticks);
    foreach (cached[i])
      void'(load_line(cached[i], 1));
    wait_quiet();
    check_reads(cached, host || core ? 2 : 1, "after a reset and a second load");

    // the data beat of a store comes late, and rst_core_n falls after its header was taken, so
    // that the beat is offered during the reset or after it and must be taken and discarded
    if (core) begin
      traffic_pool.delete();
      for (int step = 0; step < 8; step++) begin
        int headers = u_host.store_headers;
        u_host.data_beat_delay = 14;
        void'(store_line(fresh_line()));
        while (u_host.store_headers == headers)
          @(posedge clk_host);
        host_cycles(1 + step * 2);
        pulse_resets(0, 1, 0);
        u_host.data_beat_delay = 0;
        configure(new_session(), 1, tick_cycles, timeout_ticks);
        void'(load_line(fresh_line(), 1));
        void'(store_line(fresh_line(), 1));
        wait_quiet();
      end
    end

    reset_traffic();
    for (int channel = 0; channel < 4; channel++)
      for (int beat = 0; beat <= (channel == 0 ? 2 : channel == 3 ? 6 : 4); beat++) begin
        reset_at(channel, beat, host, core, mac);
        host_cycles(rng_range(200, 500));
      end

    // a longer reset, then the same with host_rsp_ready held low across it
    pulse_resets(host, core, mac, rng_range(10, 40), rng_range(10, 40), rng_range(10, 40));
    if (core)
      configure(new_session(), 1, tick_cycles, timeout_ticks);
    host_cycles(400);
    while (!u_host.in_line)
      @(posedge clk_host);
    u_host.ready_hold_low = 1;
    host_cycles(3);
    pulse_resets(host, core, mac, 2, 2, 2);
    host_cycles(200);
    u_host.ready_hold_low = 0;
    if (core)
      configure(new_session(), 1, tick_cycles, timeout_ticks);
    host_cycles(400);
    traffic_on = 0;
    wait_quiet();

    if (host)
      case_p9();
  endtask

  task automatic test_reset_all();
    limit_ps = 200_000_000;
    start_slice(256, 8);
    reset_traffic();
    for (int channel = 0; channel < 4; channel++)
      for (int beat = 0; beat < 12; beat++) begin
        reset_at(channel, beat, 1, 1, 1);
        traffic_on = 1;
        host_cycles(rng_range(100, 400));
      end
    traffic_on = 0;
    wait_quiet();
  endtask

  // sustained hits, then misses to distinct lines at a 1.0 us server delay

  longint figure_hit_interval_ps = 0;
  int figure_line_host_cycles = 0;
  longint figure_miss_mb_per_s = 0;
  int figure_miss_entries = 0;

  task automatic test_workload();
    line_addr_t lines[$];
    int reads;
    int count;
    int skip;
    int last;
    limit_ps = 200_000_000;
    start_slice();
    u_server.delay_min_ps = 40_000;
    u_server.delay_max_ps = 40_000;

    for (int set = 0; set < 128; set++)
      for (int way = 0; way < 4; way++)
        lines.push_back(fresh_line(set));
    shuffle(lines);
    foreach (lines[i])
      void'(load_line(lines[i], 1));
    wait_quiet();
    reads = u_server.read_frames;

    u_host.max_line_cycles = 0;
    u_host.record_lines = 1;
    u_host.line_start_times.delete();
    for (int i = 0; i < 1200; i++)
      void'(load_line(lines[rng_range(0, lines.size() - 1)], 1));
    wait_quiet();
    u_host.record_lines = 0;
    if (u_server.read_frames != reads)
      fail($sformatf("%0d loads of cached lines missed", u_server.read_frames - reads));
    count = u_host.line_start_times.size();
    skip = 32;
    if (count > skip + 100)
      figure_hit_interval_ps = (u_host.line_start_times[count - 1] - u_host.line_start_times[skip]) / (count - 1 - skip);
    else
      fail($sformatf("only %0d hit lines were seen", count));

    u_server.delay_min_ps = 1_000_000;
    u_server.delay_max_ps = 1_000_000;
    u_host.line_start_times.delete();
    u_host.record_lines = 1;
    for (int i = 0; i < 360; i++)
      void'(load_line(fresh_line(), 1));
    wait_quiet();
    u_host.record_lines = 0;
    figure_line_host_cycles = u_host.max_line_cycles;
    // lines come back in bursts of one line per entry, so the rate is taken between the first
    // lines of two bursts, after the first round trip
    count = u_host.line_start_times.size();
    skip = u_server.miss_entries;
    last = (count - 1) / skip * skip;
    if (last >= 4 * skip)
      figure_miss_mb_per_s = longint'(last - skip) * 64 * 1_000_000
                             / (u_host.line_start_times[last] - u_host.line_start_times[skip]);
    else
      fail($sformatf("only %0d miss lines were seen", count));

    reconfigure();
    figure_miss_entries = u_server.miss_entries;
    $display("FIGURE hit_interval_ps %0d", figure_hit_interval_ps);
    $display("FIGURE line_host_cycles %0d", figure_line_host_cycles);
    $display("FIGURE miss_mb_per_s %0d", figure_miss_mb_per_s);
    $display("FIGURE miss_entries %0d", figure_miss_entries);
  endtask

