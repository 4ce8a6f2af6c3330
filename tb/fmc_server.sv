`timescale 1ps/1ps

module fmc_server
  import fmc_model_pkg::*;
  import fmc_tb_pkg::*;
(
  input  logic         clk_mac,
  input  logic         rst_mac_n,
  input  logic         mac_tx_tvalid,
  output logic         mac_tx_tready,
  input  logic [127:0] mac_tx_tdata,
  input  logic         mac_tx_tlast,
  output logic         mac_rx_tvalid,
  input  logic         mac_rx_tready,
  output logic [127:0] mac_rx_tdata,
  output logic [15:0]  mac_rx_tkeep,
  output logic         mac_rx_tlast
);

  // the configuration that the slice holds, as far as the server knows it
  logic [47:0] slice_mac = 48'h0200_0000_0001;
  logic [47:0] server_mac = 48'h0200_0000_0002;
  logic [15:0] ethertype = 16'h88b5;
  logic [15:0] session = 16'h0000;
  logic [47:0] previous_slice_mac = 48'h0200_0000_0001;
  logic [47:0] previous_server_mac = 48'h0200_0000_0002;
  logic [15:0] previous_ethertype = 16'h88b5;
  logic [15:0] previous_session = 16'h0000;
  int miss_entries = 40;

  // server behaviour
  longint delay_min_ps = 100_000;
  longint delay_max_ps = 100_000;
  longint late_ps = 2_000_000;
  fate_t line_fate[line_addr_t];
  longint line_delay[line_addr_t];
  int random_fault_percent = 0;
  fate_t default_fate = FATE_ANSWER;
  bit in_order = 1;
  bit race_lines[line_addr_t];
  int rx_gap_percent = 0;
  int tx_ready_percent = 100;
  bit tx_ready_hold_low = 0;

  // counts that the next configuration reply must show, as a range
  int stale_low = 0;
  int stale_high = 0;
  int bad_low = 0;
  int bad_high = 0;

  // counted after the last configuration frame arrived, so perhaps not in its reply
  int stale_since_config = 0;
  int bad_since_config = 0;

  // frames delivered around a reset may be dropped uncounted until then
  longint fuzzy_until_ps = -1;
  longint counted_ps[$];
  bit counted_stale[$];

  // the session that the slice took last, as seen from the frames it was given
  logic [15:0] slice_session = 16'h0000;
  longint session_change_ps = -1;

  frame schedule[$];
  frame held[$];
  frame network[$];

  // request frames as they were seen, for the directed tests
  bit log_requests = 0;
  frame request_log[$];
  longint read_frame_ps[line_addr_t];
  longint write_frame_ps[line_addr_t];
  longint answer_taken_ps[line_addr_t];

  // the uses of one entry, and the use at which its answer is held
  int watch_entry = -1;
  int watch_uses = 0;
  int watch_hold_at = -1;
  frame watch_frames[$];
  longint last_answer_ps = 0;
  config_reply replies[$];

  // frames seen and sent
  int read_frames = 0;
  int write_frames = 0;
  int tx_frames_started = 0;
  longint last_tx_start_ps = 0;
  int rx_frames_started = 0;
  int rx_frames_shown = 0;
  longint last_rx_show_ps = 0;
  longint last_rx_start_ps = 0;
  longint inactive_frame_ps = 0;

  // entries whose frame has had no answer yet
  bit entry_busy[int];
  longint entry_frame_ps[int];
  int entry_generations[int][$];
  longint entry_reset_ps = -1;

  beat_t tx_beats[$];
  bit tx_in_frame = 0;
  longint tx_head_ps = -1;
  frame current_rx;
  bit rx_busy = 0;
  int rx_length = 0;
  int rx_beat = 0;
  bit rx_show = 0;
  int reset_edges = 0;
  bit frozen = 0;

  initial begin
    mac_tx_tready = 0;
    mac_rx_tvalid = 0;
    mac_rx_tdata = 0;
    mac_rx_tkeep = 0;
    mac_rx_tlast = 0;
  end

  function automatic bit idle();
    return schedule.size() == 0 && !rx_busy && !tx_in_frame;
  endfunction

  function automatic void clear_counts();
    stale_low = 0;
    stale_high = 0;
    bad_low = 0;
    bad_high = 0;
  endfunction

  // frames that the rx FIFO held at a reset may or may not have been counted
  function automatic void forget_recent(longint now);
    foreach (counted_ps[i])
      if (now - counted_ps[i] < 2_000_000) begin
        if (counted_stale[i] && stale_low > 0)
          stale_low--;
        if (!counted_stale[i] && bad_low > 0)
          bad_low--;
      end
    counted_ps.delete();
    counted_stale.delete();
  endfunction

  function automatic void on_mac_reset();
    longint now = $time;
    current_rx = null;
    rx_busy = 0;
    rx_show = 0;
    tx_beats.delete();
    tx_in_frame = 0;
    tx_head_ps = -1;
    entry_generations.delete();
    forget_recent(now);
    stale_high += 1;
    bad_high += 1;
    fuzzy_until_ps = now + 1_000_000;
  endfunction

  function automatic void on_core_reset();
    longint now = $time;
    clear_counts();
    counted_ps.delete();
    counted_stale.delete();
    slice_session = 0;
    session_change_ps = now;
    entry_reset_ps = now;
    entry_busy.delete();
    entry_generations.delete();
    fuzzy_until_ps = now + 1_000_000;
    previous_session = session;
    session = 0;
    slice_mac = 48'h0200_0000_0001;
    server_mac = 48'h0200_0000_0002;
    ethertype = 16'h88b5;
    previous_slice_mac = slice_mac;
    previous_server_mac = server_mac;
    previous_ethertype = ethertype;
  endfunction

  // after a reset the window is extended to cover the restart of the ends
  function automatic void extend_fuzzy(longint until_ps);
    if (until_ps > fuzzy_until_ps)
      fuzzy_until_ps = until_ps;
  endfunction

  function automatic void release_held();
    longint now = $time;
    foreach (held[i]) begin
      held[i].send_ps = now;
      insert(held[i]);
    end
    held.delete();
  endfunction

  // write frames that were still in the network reach the server now, and their late write
  // done frames follow
  function automatic void release_network();
    longint now = $time;
    foreach (network[i]) begin
      if (network[i].has_store)
        scoreboard.execute_write(network[i].store, now);
      network[i].stale = 1;
      network[i].good_answer = 0;
      network[i].send_ps = now;
      insert(network[i]);
    end
    network.delete();
  endfunction

  function automatic void release_held_frame(frame item);
    frame keep_back[$];
    foreach (held[i]) begin
      if (held[i] == item) begin
        held[i].send_ps = $time;
        insert(held[i]);
      end else begin
        keep_back.push_back(held[i]);
      end
    end
    held = keep_back;
  endfunction

  function automatic void release_held_line(line_addr_t line);
    frame keep_back[$];
    longint now = $time;
    foreach (held[i]) begin
      if (held[i].line == line) begin
        held[i].send_ps = now;
        insert(held[i]);
      end else begin
        keep_back.push_back(held[i]);
      end
    end
    held = keep_back;
  endfunction

  // with nothing in flight, frames must carry the new addresses only
  function automatic void settle_config();
    previous_slice_mac = slice_mac;
    previous_server_mac = server_mac;
    previous_ethertype = ethertype;
    previous_session = session;
  endfunction

  function automatic void insert(frame item);
    int position = schedule.size();
    for (int i = 0; i < schedule.size(); i++)
      if (schedule[i].send_ps > item.send_ps) begin
        position = i;
        break;
      end
    schedule.insert(position, item);
  endfunction

  // raw frames for the configuration and receive-rule tests
  function automatic void send(frame item, longint at_ps = -1);
    item.send_ps = at_ps < 0 ? $time : at_ps;
    insert(item);
  endfunction

  function automatic frame config_frame(logic [15:0] new_session, bit enable, int tick, int timeout,
                                        logic [47:0] new_slice_mac, logic [47:0] new_server_mac,
                                        logic [15:0] new_ethertype);
    frame item = new(4);
    item.header(slice_mac, server_mac, ethertype, FRAME_CONFIG);
    item.put(16, 2, new_session);
    item.put(32, 6, new_slice_mac);
    item.put(38, 6, new_server_mac);
    item.put(44, 2, new_ethertype);
    item.put(46, 2, 64'(tick));
    item.put(48, 1, 64'(timeout));
    item.put(49, 1, 64'(enable));
    item.label = "configuration";
    return item;
  endfunction

  // bookkeeping once the reply shows what the slice took
  function automatic void adopt(logic [15:0] new_session, logic [47:0] new_slice_mac, logic [47:0] new_server_mac,
                                logic [15:0] new_ethertype);
    previous_slice_mac = slice_mac;
    previous_server_mac = server_mac;
    previous_ethertype = ethertype;
    previous_session = session;
    slice_mac = new_slice_mac;
    server_mac = new_server_mac;
    ethertype = new_ethertype;
    session = new_session;
  endfunction

  function automatic longint answer_delay(line_addr_t line);
    if (line_delay.exists(line))
      return line_delay[line];
    return longint'(rng_range(int'(delay_min_ps / 1000), int'(delay_max_ps / 1000))) * 1000;
  endfunction

  function automatic fate_t fate_for(line_addr_t line);
    if (line_fate.exists(line))
      return line_fate[line];
    if (random_fault_percent > 0 && rng_percent(random_fault_percent)) begin
      case (rng_range(0, 6))
        0: return FATE_DROP;
        1: return FATE_ERROR;
        2: return FATE_DUPLICATE;
        3: return FATE_WRONG_SESSION;
        4: return FATE_WRONG_GENERATION;
        5: return FATE_BAD_TYPE;
        default: return FATE_LATE;
      endcase
    end
    return default_fate;
  endfunction

  function automatic fate_t watched_fate(frame request, fate_t fate);
    if (request.entry_index() != watch_entry)
      return fate;
    watch_frames.push_back(request);
    watch_uses++;
    if (watch_uses == watch_hold_at)
      return FATE_HOLD;
    return fate;
  endfunction

  // transmit side

  always @(negedge clk_mac) begin
    if (!rst_mac_n || tx_ready_hold_low)
      mac_tx_tready <= 0;
    else
      mac_tx_tready <= tx_ready_percent >= 100 || rng_range(0, 99) < tx_ready_percent;
  end

  always @(posedge clk_mac) begin
    if (!rst_mac_n) begin
      if (reset_edges > 0 && (mac_tx_tvalid || mac_rx_tready))
        scoreboard.fail($sformatf("MAC port offers a transfer in reset (tx_tvalid %0d rx_tready %0d)", mac_tx_tvalid, mac_rx_tready));
      reset_edges++;
      tx_beats.delete();
      tx_in_frame = 0;
      tx_head_ps = -1;
    end else if (!frozen) begin
      reset_edges = 0;

      // a frame not already on tx_tvalid when rst_core_n fell must not start until the port is free
      if (mac_tx_tvalid && !tx_in_frame && tx_head_ps < 0) begin
        tx_head_ps = $time;
        if (scoreboard.mac_blocked($time) && $time > scoreboard.core_reset_ps + MAC_PS)
          scoreboard.fail($sformatf("MAC port starts a tx frame while rst_core_n holds it (reset at %0t ps)",
                                    scoreboard.core_reset_ps));
      end
      if (mac_tx_tvalid && mac_tx_tready) begin
        tx_head_ps = -1;
        if (!tx_in_frame) begin
          tx_in_frame = 1;
          tx_frames_started++;
          last_tx_start_ps = $time;
        end
        tx_beats.push_back(mac_tx_tdata);
        if (mac_tx_tlast) begin
          tx_in_frame = 0;
          transmitted();
        end else if (tx_beats.size() > 32) begin
          scoreboard.fail("transmitted frame runs past 32 beats without tlast");
          tx_beats.delete();
        end
      end
    end
  end

  function automatic void transmitted();
    frame item = new(tx_beats.size());
    longint now = $time;
    foreach (tx_beats[b])
      item.set_beat(b, tx_beats[b]);
    tx_beats.delete();
    if (verbose)
      $display("[%0t ps] frame out kind %0d session %04h entry %0d generation %0d line %012h beats %0d", now, item.kind(),
               item.get(16, 2), item.bytes[18], item.bytes[19], item.get(20, 6), item.beats());
    if (item.beats() != 4) begin
      scoreboard.fail($sformatf("transmitted frame of kind %0d has %0d beats, expected 4", item.kind(), item.beats()));
      return;
    end
    case (item.kind())
      FRAME_READ: on_read(item, now);
      FRAME_WRITE: on_write(item, now);
      FRAME_REPLY: on_reply(item, now);
      default: scoreboard.fail($sformatf("transmitted frame of kind %0d", item.kind()));
    endcase
  endfunction

  function automatic bit check_request_frame(frame item, string name);
    logic [47:0] destination = item.get(0, 6);
    logic [47:0] source = item.get(6, 6);
    logic [15:0] type_field = item.get(12, 2);
    logic [15:0] frame_session = item.get(16, 2);
    logic [47:0] address = item.get(20, 6);
    int entry = int'(item.bytes[18]);
    bit good = 1;
    if (destination != server_mac && destination != previous_server_mac) begin
      scoreboard.fail($sformatf("%s frame to %012h, server is %012h", name, destination, server_mac));
      good = 0;
    end
    if (source != slice_mac && source != previous_slice_mac) begin
      scoreboard.fail($sformatf("%s frame from %012h, slice is %012h", name, source, slice_mac));
      good = 0;
    end
    if (type_field != ethertype && type_field != previous_ethertype) begin
      scoreboard.fail($sformatf("%s frame with EtherType %04h, configured %04h", name, type_field, ethertype));
      good = 0;
    end
    if (frame_session != session && frame_session != previous_session && frame_session != slice_session) begin
      scoreboard.fail($sformatf("%s frame with session %04h, configured %04h", name, frame_session, session));
      good = 0;
    end
    if (item.bytes[15] != 0 || item.bytes[27] != 0 || item.bytes[31] != 0) begin
      scoreboard.fail($sformatf("%s frame with nonzero reserved bytes 15, 27 or 31", name));
      good = 0;
    end
    if (entry >= miss_entries || item.bytes[19][7:4] != 0) begin
      scoreboard.fail($sformatf("%s frame with entry %0d generation %02h", name, entry, item.bytes[19]));
      good = 0;
    end
    if (address[47:44] != 0 || address[5:0] != 0) begin
      scoreboard.fail($sformatf("%s frame with line address %012h", name, address));
      good = 0;
    end
    if (scoreboard.inactive_since >= 0 && $time > scoreboard.inactive_since + 300_000)
      if (inactive_frame_ps < scoreboard.inactive_since) begin
        inactive_frame_ps = $time;
        scoreboard.fail($sformatf("%s frame for line %012h sent while the slice is not active", name, address));
      end
    // a frame under a session that the slice no longer holds belongs to entries from before a reset
    if (frame_session != slice_session)
      return good;
    if (log_requests)
      request_log.push_back(item);
    if (!entry_busy.exists(entry))
      entry_busy[entry] = 0;
    if (entry_busy[entry] && entry_frame_ps[entry] > entry_reset_ps
        && last_tx_start_ps - entry_frame_ps[entry] < scoreboard.timeout_floor_ps) begin
      scoreboard.fail($sformatf("%s frame uses entry %0d, whose frame of %0t ps has had no answer and has not timed out",
                                name, entry, entry_frame_ps[entry]));
    end
    entry_busy[entry] = 1;
    entry_frame_ps[entry] = last_tx_start_ps;

    // an answer may match a later use only after 16 uses, so no use repeats the generation of
    // the 15 before it. Frames lost in a MAC reset hide uses, so the history starts again there.
    foreach (entry_generations[entry][i])
      if (entry_generations[entry][i] == item.generation()) begin
        scoreboard.fail($sformatf("%s frame of entry %0d repeats generation %0d of its use %0d before", name, entry,
                                  item.generation(), entry_generations[entry].size() - i));
        break;
      end
    entry_generations[entry].push_back(item.generation());
    if (entry_generations[entry].size() > 15)
      void'(entry_generations[entry].pop_front());
    return good;
  endfunction

  function automatic frame answer_frame(frame request, logic [7:0] kind, int beats);
    frame item = new(beats);
    item.header(slice_mac, server_mac, ethertype, kind);
    for (int i = 16; i < 26; i++)
      item.bytes[i] = request.bytes[i];
    item.answer = 1;
    item.good_answer = 1;
    item.request_ps = last_tx_start_ps;
    item.period_ps = scoreboard.period_ps;
    item.line = request.line_address();
    item.entry = int'(request.bytes[18]);
    return item;
  endfunction

  function automatic void queue_answer(frame item, frame request, fate_t fate, longint delay);
    longint now = $time;
    longint due = now + delay;
    if (in_order && due < last_answer_ps)
      due = last_answer_ps;
    if (race_lines.exists(item.line))
      item.maybe_stale = 1;
    case (fate)
      FATE_DROP, FATE_SILENT: begin
        return;
      end
      FATE_ERROR: begin
        item.bytes[30] = 8'd1;
      end
      FATE_WRONG_SESSION: begin
        item.put(16, 2, item.get(16, 2) + 1);
        item.good_answer = 0;
        item.stale = 1;
      end
      FATE_WRONG_GENERATION: begin
        item.bytes[19] = {4'b0, item.bytes[19][3:0] + 4'd1};
        item.good_answer = 0;
        item.stale = 1;
      end
      FATE_WRONG_ADDRESS: begin
        item.bytes[24] = item.bytes[24] ^ 8'h20;
        item.good_answer = 0;
        item.stale = 1;
      end
      FATE_WRONG_ENTRY: begin
        item.bytes[18] = 8'd63;
        item.good_answer = 0;
        item.stale = 1;
      end
      FATE_BAD_TYPE: begin
        item.put(12, 2, item.get(12, 2) ^ 16'h0101);
        item.good_answer = 0;
        item.bad = 1;
      end
      FATE_SHORT: begin
        item.resize(3);
        item.good_answer = 0;
        item.bad = 1;
      end
      FATE_LONG: begin
        item.resize(item.beats() + 1);
        item.keep[item.beats() - 1] = 16'h00ff;
      end
      FATE_LATE: begin
        item.stale = 1;
        item.good_answer = 0;
        item.send_ps = now + late_ps;
        insert(item);
        return;
      end
      FATE_HOLD: begin
        held.push_back(item);
        return;
      end
      FATE_NETWORK: begin
        network.push_back(item);
        return;
      end
      default: ;
    endcase
    item.send_ps = due;
    if (due > last_answer_ps)
      last_answer_ps = due;
    insert(item);
    if (fate == FATE_DUPLICATE)
      insert(item.duplicate());
  endfunction

  function automatic void on_read(frame request, longint now);
    line_addr_t line = request.line_address();
    fate_t fate = fate_for(line);
    frame item;
    line_data_t value;
    read_frames++;
    read_frame_ps[line] = now;
    if (!check_request_frame(request, "read"))
      return;
    fate = watched_fate(request, fate);
    for (int i = 26; i < 64; i++)
      if (i != 31 && request.bytes[i] != 0) begin
        scoreboard.fail($sformatf("read frame for %012h has nonzero byte %0d", {line, 6'b0}, i));
        break;
      end
    value = scoreboard.read_frame(line, now);
    item = answer_frame(request, FRAME_READ_DATA, 6);
    for (int i = 0; i < 64; i++)
      item.bytes[32 + i] = value[8 * i +: 8];
    queue_answer(item, request, fate, answer_delay(line));
  endfunction

  function automatic void on_write(frame request, longint now);
    line_addr_t line = request.line_address();
    fate_t fate = fate_for(line);
    logic [1:0] chunk;
    logic [15:0] mask;
    logic [127:0] data;
    request_record store;
    frame item;
    write_frames++;
    write_frame_ps[line] = now;
    if (!check_request_frame(request, "write"))
      return;
    fate = watched_fate(request, fate);
    if (request.bytes[26] > 3)
      scoreboard.fail($sformatf("write frame for %012h with chunk %0d", {line, 6'b0}, request.bytes[26]));
    chunk = request.bytes[26][1:0];
    mask = request.get(28, 2);
    for (int i = 0; i < 16; i++)
      data[8 * i +: 8] = request.bytes[32 + i];
    if (request.bytes[30] != 0)
      scoreboard.fail($sformatf("write frame for %012h has nonzero status byte", {line, 6'b0}));
    for (int i = 48; i < 64; i++)
      if (request.bytes[i] != 0) begin
        scoreboard.fail($sformatf("write frame for %012h has nonzero byte %0d", {line, 6'b0}, i));
        break;
      end
    store = scoreboard.write_frame(line, chunk, mask, data, now);
    item = answer_frame(request, FRAME_WRITE_DONE, 4);
    if (scoreboard.write_matched) begin
      if (fate != FATE_DROP && fate != FATE_ERROR && fate != FATE_NETWORK)
        scoreboard.execute_write(store, now);
      if (fate == FATE_ERROR)
        store.error_status = 1;
      item.store = store;
      item.has_store = 1;
    end
    queue_answer(item, request, fate, answer_delay(line));
  endfunction

  function automatic void on_reply(frame item, longint now);
    config_reply reply = new();
    reply.session = item.get(16, 2);
    reply.status = item.bytes[30];
    reply.flags = item.bytes[31];
    reply.stale = int'(item.get(32, 2));
    reply.bad = int'(item.get(34, 2));
    reply.entries = int'(item.bytes[36]);
    for (int i = 37; i < 64; i++)
      if (item.bytes[i] != 0) begin
        scoreboard.fail($sformatf("configuration reply has nonzero byte %0d", i));
        break;
      end
    reply.seen_ps = now;
    replies.push_back(reply);
    if (verbose)
      $display("[%0t ps] reply session %04h status %0d flags %0d stale %0d bad %0d entries %0d; server expects stale %0d to %0d, bad %0d to %0d",
               now, reply.session, reply.status, reply.flags, reply.stale, reply.bad, reply.entries, stale_low, stale_high, bad_low, bad_high);
  endfunction

  // received beats change at the falling edge and are taken at the rising edge

  always @(posedge clk_mac) begin
    if (rst_mac_n && !frozen && mac_rx_tvalid && mac_rx_tready && rx_busy) begin
      if (rx_beat == 0 && scoreboard.mac_blocked($time))
        scoreboard.fail($sformatf("MAC port takes the first beat of a %0d-beat frame while the core is in reset (since %0t ps)",
                                  rx_length, scoreboard.core_reset_ps));
      if (rx_beat == 0) begin
        rx_frames_started++;
        last_rx_start_ps = $time;
        current_rx.first_beat_ps = $time;
      end
      rx_beat++;
      rx_show = 0;
      if (rx_beat == rx_length) begin
        delivered(current_rx);
        current_rx = null;
        rx_busy = 0;
      end
    end
  end

  function automatic void delivered(frame item);
    longint now = $time;
    if (verbose)
      $display("[%0t ps] frame in kind %0d session %04h entry %0d generation %0d line %012h status %0d beats %0d%s%s", now,
               item.kind(), item.get(16, 2), item.bytes[18], item.bytes[19], item.get(20, 6), item.bytes[30], item.beats(),
               item.stale ? " stale" : "", item.bad ? " bad" : "");
    item.delivered = 1;
    if (item.kind() == FRAME_CONFIG && !item.bad) begin
      stale_since_config = 0;
      bad_since_config = 0;
      if (item.get(16, 2) != 0) begin
        slice_session = item.get(16, 2);
        session_change_ps = now;
      end
    end
    if (item.answer && !item.bad && !item.stale && item.get(16, 2) != slice_session) begin
      if (now - session_change_ps < 300_000) begin
        item.maybe_stale = 1;
      end else begin
        item.stale = 1;
        item.good_answer = 0;
      end
    end
    // an answer that comes after its entry may have expired can be stale as well. The entry may
    // have aged from before the frame reached the server, and the parser takes the answer later.
    if (item.answer && !item.stale && !item.bad && now - item.request_ps + 100_000 >= scoreboard.timeout_floor_ps)
      item.maybe_stale = 1;
    if (item.maybe_stale)
      stale_high++;
    if (item.stale || item.maybe_stale)
      stale_since_config++;
    if (item.bad)
      bad_since_config++;
    if (item.stale) begin
      if (now > fuzzy_until_ps)
        stale_low++;
      stale_high++;
      counted_ps.push_back(now);
      counted_stale.push_back(1);
    end
    if (item.bad) begin
      if (now > fuzzy_until_ps)
        bad_low++;
      bad_high++;
      counted_ps.push_back(now);
      counted_stale.push_back(0);
    end
    if (item.good_answer) begin
      answer_taken_ps[item.line] = now;
      if (item.entry >= 0)
        entry_busy[item.entry] = 0;
      if (item.bytes[30] != 0)
        scoreboard.error_answer_sent(item.line, now);
      else if (item.has_store)
        if (item.store.done_delivered_ps < 0)
          item.store.done_delivered_ps = now;
    end
  endfunction

  always @(negedge clk_mac) begin
    if (!rst_mac_n) begin
      mac_rx_tvalid <= 0;
    end else begin
      if (!rx_busy && schedule.size() > 0)
        if (schedule[0].send_ps <= $time)
          start_frame();
      if (rx_busy && !rx_show && (rx_beat == 0 || rng_range(0, 99) >= rx_gap_percent))
        rx_show = 1;
      mac_rx_tvalid <= rx_busy && rx_show;
      if (rx_busy) begin
        mac_rx_tdata <= current_rx.beat(rx_beat);
        mac_rx_tkeep <= current_rx.keep[rx_beat];
        mac_rx_tlast <= rx_beat == rx_length - 1;
      end
    end
  end

  // the server answers within 16 timeout periods, so that no answer can match a later use of its entry
  function automatic void start_frame();
    longint period;
    current_rx = schedule.pop_front();
    period = scoreboard.period_ps < current_rx.period_ps ? scoreboard.period_ps : current_rx.period_ps;
    if (current_rx.answer && current_rx.period_ps > 0 && $time - current_rx.request_ps > 16 * period)
      scoreboard.fail($sformatf("bench server answers the frame of %0t ps for line %011h after %0d ns, past 16 timeout periods of %0d ns",
                                current_rx.request_ps, {current_rx.line, 6'b0}, ($time - current_rx.request_ps) / 1000, period / 1000));
    rx_busy = 1;
    rx_length = current_rx.beats();
    rx_beat = 0;
    rx_show = 0;
    rx_frames_shown++;
    last_rx_show_ps = $time;
  endfunction

endmodule
