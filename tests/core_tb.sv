`timescale 1ps/1ps

module core_tb;
  import fmc_pkg::*;

  localparam logic [47:0] SLICE_MAC = 48'h02_00_00_00_00_01;
  localparam logic [47:0] SERVER_MAC = 48'h02_00_00_00_00_02;
  localparam logic [15:0] SESSION = 16'h5a17;
  localparam int unsigned HIT_LATENCY_LIMIT = 6;

  int unsigned errors = 0;
  int unsigned cycle = 0;

  // a miss is counted and the run goes on, so that one run lists every miss
  function automatic void miss(input string text);
    $display("MISS at cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  logic scan_en = 1'b0;

  // The core units are not repeated here: the make rule cuts MISS_ENTRIES, the signal declarations and
  // the core instances (u_tag_pipe, u_miss_table, u_data_array, u_eth) out of marostica_fmc and includes
  // them, so the harness is wired exactly as the top is, and the rule fails when one of them is missing
  // there. The FIFO ends that face the core are modelled below, one beat a cycle, with no crossing delay.
  `include "core_units.svh"

  initial begin
    core_clk = 1'b0;
    forever begin
      #555;
      core_clk = 1'b1;
      #556;
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // frame and line helpers
  function automatic logic [LINE_BITS-1:0] make_line(input int unsigned set, input int unsigned tag);
    return {TAG_BITS'(tag), SET_BITS'(set), 1'b0};
  endfunction

  function automatic logic [127:0] line_word(input logic [LINE_BITS-1:0] line, input int unsigned word);
    return {26'(word), line, ~line, 26'h2a5a5a5};
  endfunction

  function automatic logic [127:0] load_header(input logic [7:0] tag, input logic [LINE_BITS-1:0] line);
    request_header_t header;
    header = '0;
    header.tag = tag;
    header.opcode = OPCODE_LOAD;
    header.line = line;
    return 128'(header);
  endfunction

  function automatic logic [127:0] frame_head(input logic [7:0] kind);
    logic [127:0] beat;
    beat = '0;
    for (int i = 0; i < 6; i++) begin
      beat[8 * i +: 8] = SLICE_MAC[47 - 8 * i -: 8];
      beat[8 * (6 + i) +: 8] = SERVER_MAC[47 - 8 * i -: 8];
    end
    beat[8 * 12 +: 8] = 8'h88;
    beat[8 * 13 +: 8] = 8'hb5;
    beat[8 * 14 +: 8] = kind;
    return beat;
  endfunction

  // line address in bytes 20 to 25, that is bytes 4 to 9 of the second beat
  function automatic logic [LINE_BITS-1:0] line_in_frame(input logic [127:0] body);
    logic [47:0] address;
    for (int i = 0; i < 6; i++) begin
      address[47 - 8 * i -: 8] = body[8 * (4 + i) +: 8];
    end
    return address[43:6];
  endfunction

  // request FIFO core end
  // Beats are staged by the test between edges and published at the next edge. A read returns its
  // beat at the edge of its rd_en, as the macro does. Only loads are sent, so every beat is a transfer.
  logic [127:0] request_staged [$];
  logic [127:0] request_queue [$];
  int unsigned issued_at [int unsigned];
  int unsigned issue_cycle [int unsigned];
  logic [LINE_BITS-1:0] lookup_line_of [int unsigned];
  int unsigned lookups = 0;

  assign req_rd_flushing = 1'b0;

  initial begin
    req_rd_avail = 1'b0;
    req_rd_data = '0;
  end

  always @(posedge core_clk) begin
    request_header_t header;
    if (core_rst_n && req_rd_en) begin
      if (request_queue.size() == 0) begin
        miss("request read from an empty FIFO");
      end else begin
        header = request_header_t'(request_queue.pop_front());
        req_rd_data <= 128'(header);
        issued_at[cycle] = header.tag;
        issue_cycle[header.tag] = cycle;
        lookup_line_of[header.tag] = header.line;
        lookups++;
      end
    end
    while (request_staged.size() != 0) begin
      request_queue.push_back(request_staged.pop_front());
    end
    req_rd_avail <= request_queue.size() != 0;
  end

  // snoop FIFO core end, held empty
  assign snp_rd_flushing = 1'b0;
  assign snp_rd_avail = 1'b0;
  assign snp_rd_data = '0;

  always @(posedge core_clk) begin
    if (core_rst_n && snp_rd_en) begin
      miss("snoop read from an empty FIFO");
    end
  end

  // response FIFO write end, always with room
  typedef struct {
    logic [LINE_BITS-1:0] line;
    int unsigned          beats;
    int unsigned          first_cycle;
  } expected_t;

  expected_t expected [int unsigned];
  int unsigned lines_answered = 0;

  assign rsp_wr_run = 1'b1;
  assign rsp_wr_free = 7'd64;

  always @(posedge core_clk) begin
    response_side_t side;
    if (core_rst_n && rsp_wr_en) begin
      side = response_side_t'(rsp_wr_side);
      if (!expected.exists(side.tag) || expected[side.tag].beats == 4) begin
        miss($sformatf("response beat for tag %0d, which is not waiting", side.tag));
      end else begin
        if (expected[side.tag].beats == 0) begin
          expected[side.tag].first_cycle = cycle;
        end else if (cycle != expected[side.tag].first_cycle + expected[side.tag].beats) begin
          miss($sformatf("beat %0d of tag %0d is not consecutive", expected[side.tag].beats, side.tag));
        end
        if (side.kind != KIND_LOAD || side.error || side.last != (expected[side.tag].beats == 3)
            || rsp_wr_end != side.last || rsp_wr_data != line_word(expected[side.tag].line, expected[side.tag].beats)) begin
          miss($sformatf("tag %0d beat %0d: data %h kind %0d error %b last %b", side.tag,
                 expected[side.tag].beats, rsp_wr_data, side.kind, side.error, side.last));
        end
        expected[side.tag].beats++;
        if (expected[side.tag].beats == 4) begin
          lines_answered++;
        end
      end
    end
  end

  // tx FIFO write end, always with room; read frames wait here for the server
  logic [127:0] tx_beats [$];
  logic [127:0] read_requests [$];
  int unsigned read_frames = 0;
  int unsigned reply_frames = 0;

  assign tx_wr_run = 1'b1;
  assign tx_wr_flushing = 1'b0;
  assign tx_wr_free = 7'd64;

  always @(posedge core_clk) begin
    if (core_rst_n && tx_wr_en) begin
      tx_beats.push_back(tx_wr_data);
      if (tx_wr_end) begin
        if (tx_beats.size() != 4) begin
          miss($sformatf("tx frame of %0d beats", tx_beats.size()));
        end else if (tx_beats[0][8 * 14 +: 8] == 8'd1) begin
          read_frames++;
          read_requests.push_back(tx_beats[1]);
        end else if (tx_beats[0][8 * 14 +: 8] == 8'd6) begin
          reply_frames++;
        end else begin
          miss($sformatf("unexpected tx frame kind %0d", tx_beats[0][8 * 14 +: 8]));
        end
        tx_beats.delete();
      end
    end
  end

  // rx FIFO read end; bit 128 of a staged beat is its last bit
  logic [128:0] rx_staged [$];
  logic [128:0] rx_queue [$];
  int unsigned rx_published = 0;
  int unsigned rx_started = 0;
  bit rx_in_frame = 1'b0;

  assign rx_rd_run = 1'b1;
  assign rx_rd_flushing = 1'b0;

  initial begin
    rx_rd_avail = 1'b0;
    rx_rd_data = '0;
    rx_rd_side = '0;
  end

  always @(posedge core_clk) begin
    logic [128:0] beat;
    if (core_rst_n && rx_rd_en) begin
      if (rx_queue.size() == 0) begin
        miss("rx beat read from an empty FIFO");
      end else begin
        beat = rx_queue.pop_front();
        rx_rd_data <= beat[127:0];
        rx_rd_side <= {1'b0, beat[128]};
        if (!rx_in_frame) begin
          rx_started++;
        end
        rx_in_frame = !beat[128];
      end
    end
    while (rx_staged.size() != 0) begin
      beat = rx_staged.pop_front();
      rx_queue.push_back(beat);
      if (beat[128]) begin
        rx_published++;
      end
    end
    rx_rd_avail <= rx_published != rx_started;
  end

  // server: every read frame waiting so far is answered with its line
  task automatic answer_reads();
    logic [127:0] body;
    logic [LINE_BITS-1:0] line;
    @(negedge core_clk);
    while (read_requests.size() != 0) begin
      body = read_requests.pop_front();
      body[8 * 14 +: 8] = 8'd0;
      line = line_in_frame(body);
      rx_staged.push_back({1'b0, frame_head(8'd3)});
      rx_staged.push_back({1'b0, body});
      for (int k = 0; k < 4; k++) begin
        rx_staged.push_back({k == 3, line_word(line, k)});
      end
    end
  endtask

  task automatic configure();
    logic [127:0] beat;
    rx_staged.push_back({1'b0, frame_head(8'd5)});
    beat = '0;
    beat[7:0] = SESSION[15:8];
    beat[15:8] = SESSION[7:0];
    rx_staged.push_back({1'b0, beat});
    beat = '0;
    for (int i = 0; i < 6; i++) begin
      beat[8 * i +: 8] = SLICE_MAC[47 - 8 * i -: 8];
      beat[8 * (6 + i) +: 8] = SERVER_MAC[47 - 8 * i -: 8];
    end
    beat[8 * 12 +: 8] = 8'h88;
    beat[8 * 13 +: 8] = 8'hb5;
    beat[8 * 14 +: 8] = 8'h04;
    beat[8 * 15 +: 8] = 8'h00;
    rx_staged.push_back({1'b0, beat});
    beat = '0;
    beat[7:0] = 8'hff;
    beat[15:8] = 8'h01;
    rx_staged.push_back({1'b1, beat});
  endtask

  // loads staged together leave the FIFO from the same edge on
  task automatic send_loads(input int unsigned first_tag, input logic [LINE_BITS-1:0] lines [$]);
    @(negedge core_clk);
    foreach (lines[i]) begin
      expected[first_tag + i] = '{line: lines[i], beats: 0, first_cycle: 0};
      request_staged.push_back(load_header(8'(first_tag + i), lines[i]));
    end
  endtask

  task automatic wait_lines(input int unsigned first_tag, input int unsigned count, input string what);
    int unsigned waited;
    bit done;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      done = 1'b1;
      for (int unsigned tag = first_tag; tag < first_tag + count; tag++) begin
        done = done && expected[tag].beats == 4;
      end
    end while (!done && waited < 2000);
    if (!done) begin
      miss($sformatf("%s: lines not answered after %0d cycles", what, waited));
    end
    repeat (20) @(negedge core_clk);
  endtask

  task automatic wait_issued(input int unsigned first_tag, input int unsigned count, input string what);
    int unsigned waited;
    waited = 0;
    while (!issue_cycle.exists(first_tag + count - 1) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!issue_cycle.exists(first_tag + count - 1)) begin
      miss($sformatf("%s: lookups not issued after %0d cycles", what, waited));
    end
    repeat (8) @(negedge core_clk);
  endtask

  // boundary counts
  int unsigned allocations = 0;
  int unsigned pushes = 0;
  int unsigned frames_queued = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      allocations += 32'(alloc_valid);
      pushes += 32'(push_valid);
      frames_queued += 32'(frame_valid);
    end
  end

  // tag read and four-way compare
  // Pipeline section of the plan: the tag macros are read in cycle 1 and the four-way compare is made in
  // cycle 2. Cycle 1 is seen at the pins of both tag macro wrappers; cycle 2 at the tag pipeline's outputs
  // to the data array (hit) and to the miss table (waiter push), checked against a compare made here of the
  // words on the macro outputs in that cycle. A hit's data read must reach its bank's macros in cycle 3.
  logic [WAYS-1:0] installed [SETS];
  int unsigned tag_reads_seen = 0;
  int unsigned hits_seen = 0;
  int unsigned misses_seen = 0;
  int unsigned data_reads_seen = 0;
  int unsigned hit_way_of [int unsigned];

  initial begin
    for (int s = 0; s < SETS; s++) begin
      installed[s] = '0;
    end
  end

  always @(posedge core_clk) begin
    int unsigned tag;
    logic [SET_BITS-1:0] set;
    logic [63:0] word;
    way_entry_t entry;
    bit expect_hit;
    logic [1:0] expect_way;
    if (core_rst_n) begin
      if (install_valid) begin
        installed[install_set][install_way] = 1'b1;
      end

      if (issued_at.exists(cycle - 1)) begin
        tag = issued_at[cycle - 1];
        set = line_set(lookup_line_of[tag]);
        if (u_tag_pipe.u_tag_ram0.ce && !u_tag_pipe.u_tag_ram0.we && u_tag_pipe.u_tag_ram0.addr == set
            && u_tag_pipe.u_tag_ram1.ce && !u_tag_pipe.u_tag_ram1.we && u_tag_pipe.u_tag_ram1.addr == set) begin
          tag_reads_seen++;
        end else begin
          miss($sformatf("tag %0d issued in cycle %0d, tag macros not read at set %0d in its cycle 1",
                 tag, cycle - 1, set));
        end
      end

      if (issued_at.exists(cycle - 2)) begin
        tag = issued_at[cycle - 2];
        set = line_set(lookup_line_of[tag]);
        expect_hit = 1'b0;
        expect_way = 2'd0;
        for (int w = 0; w < WAYS; w++) begin
          word = w < 2 ? u_tag_pipe.u_tag_ram0.rdata : u_tag_pipe.u_tag_ram1.rdata;
          entry = way_entry_t'(word[32 * (w % 2) +: 32]);
          if (entry.valid && entry.tag == line_tag(lookup_line_of[tag])) begin
            expect_hit = 1'b1;
            expect_way = 2'(w);
          end
        end
        if (expect_hit && !installed[set][expect_way]) begin
          miss($sformatf("tag %0d matches way %0d of set %0d, which no fill installed", tag, expect_way, set));
        end
        if (expect_hit && hit_valid && !push_valid && hit_tag == 8'(tag) && hit_set == set && hit_way == expect_way) begin
          hits_seen++;
          hit_way_of[tag] = expect_way;
        end else if (!expect_hit && push_valid && !hit_valid && push_tag == 8'(tag)) begin
          misses_seen++;
        end else begin
          miss($sformatf("tag %0d issued in cycle %0d: expected %s in cycle 2, saw hit %b (way %0d, tag %0d) push %b (tag %0d)",
                 tag, cycle - 2, expect_hit ? $sformatf("a hit in way %0d", expect_way) : "a miss",
                 hit_valid, hit_way, hit_tag, push_valid, push_tag));
        end
      end else if (hit_valid || push_valid) begin
        miss("lookup decision with no lookup in cycle 2");
      end

      if (issued_at.exists(cycle - 3) && hit_way_of.exists(issued_at[cycle - 3])) begin
        tag = issued_at[cycle - 3];
        set = line_set(lookup_line_of[tag]);
        if (hit_way_of[tag][1] ? (u_data_array.g_word[0].u_bank1.ce && !u_data_array.g_word[0].u_bank1.we
                                  && u_data_array.g_word[0].u_bank1.addr == {set, hit_way_of[tag][0]})
                               : (u_data_array.g_word[0].u_bank0.ce && !u_data_array.g_word[0].u_bank0.we
                                  && u_data_array.g_word[0].u_bank0.addr == {set, hit_way_of[tag][0]})) begin
          data_reads_seen++;
        end else begin
          miss($sformatf("hit of tag %0d issued in cycle %0d has no data read in its cycle 3", tag,
                 cycle - 3));
        end
      end
    end
  end

  // one burst of lookups, staged together
  task automatic burst(input string what, input int unsigned first_tag, input logic [LINE_BITS-1:0] lines [$],
                       input int unsigned new_lines);
    int unsigned allocations_before;
    int unsigned frames_before;
    int unsigned reads_before;
    int unsigned cycles;
    allocations_before = allocations;
    frames_before = frames_queued;
    reads_before = read_frames;
    send_loads(first_tag, lines);
    wait_issued(first_tag, lines.size(), what);
    repeat (40) @(negedge core_clk);
    cycles = issue_cycle[first_tag + lines.size() - 1] - issue_cycle[first_tag] + 1;
    $display("lookups, %s: %0d in %0d cycles, %.2f a cycle, entries allocated %0d, read frames %0d",
             what, lines.size(), cycles, real'(lines.size()) / real'(cycles), allocations - allocations_before,
             read_frames - reads_before);
    if (cycles != lines.size()) begin
      miss($sformatf("%s: %0d lookups took %0d cycles", what, lines.size(), cycles));
    end
    if (allocations - allocations_before != new_lines || read_frames - reads_before != new_lines
        || frames_queued - frames_before != new_lines) begin
      miss($sformatf("%s: %0d entries, %0d frames queued, %0d read frames for %0d lines", what,
             allocations - allocations_before, frames_queued - frames_before, read_frames - reads_before, new_lines));
    end
    answer_reads();
    wait_lines(first_tag, lines.size(), what);
  endtask

  logic [LINE_BITS-1:0] lines [$];
  logic [LINE_BITS-1:0] single [$];
  int unsigned next_tag = 1;
  int unsigned free_before;
  int unsigned allocations_before;
  int unsigned pushes_before;
  int unsigned frames_before;
  int unsigned reads_before;
  int unsigned latency;
  int unsigned worst_latency = 0;
  int unsigned hits_timed = 0;

  initial begin
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;

    // tag sweep, then a session
    repeat (150) @(negedge core_clk);
    configure();
    repeat (200) begin
      @(negedge core_clk);
      if (cfg_active && reply_frames != 0) begin
        break;
      end
    end
    if (!cfg_active || reply_frames != 1) begin
      miss($sformatf("slice not active after the configuration frame (reply frames %0d)", reply_frames));
    end
    repeat (10) @(negedge core_clk);

    // two back-to-back misses to one line
    free_before = free_entries;
    allocations_before = allocations;
    pushes_before = pushes;
    frames_before = frames_queued;
    reads_before = read_frames;
    lines = '{make_line(10, 'h123), make_line(10, 'h123)};
    send_loads(next_tag, lines);
    wait_issued(next_tag, 2, "coalescing");
    repeat (10) @(negedge core_clk);
    $display("coalescing: lookups in cycles %0d and %0d, entries allocated %0d (free %0d to %0d), waiters %0d, frames queued %0d, read frames %0d",
             issue_cycle[next_tag], issue_cycle[next_tag + 1], allocations - allocations_before, free_before,
             free_entries, pushes - pushes_before, frames_queued - frames_before, read_frames - reads_before);
    if (issue_cycle[next_tag + 1] != issue_cycle[next_tag] + 1) begin
      miss("coalescing: the two misses were not back-to-back");
    end
    if (allocations - allocations_before != 1 || free_before - free_entries != 1 || pushes - pushes_before != 2
        || frames_queued - frames_before != 1 || read_frames - reads_before != 1) begin
      miss("coalescing: expected one entry, two waiters and one read frame");
    end
    answer_reads();
    wait_lines(next_tag, 2, "coalescing");
    next_tag += 2;

    // one lookup a cycle over bursts that need no response line
    // Every request reserves a slot of the four-deep frame queue until its cycle 3, and the framer takes
    // four cycles a frame, so at most four misses to new lines run back-to-back and after them a new
    // line can start every fifth lookup. A miss that joins an open entry queues no frame.
    lines.delete();
    for (int i = 0; i < 4; i++) begin
      lines.push_back(make_line(20 + i, 'h200 + i));
    end
    burst("misses to 4 new lines", next_tag, lines, 4);
    next_tag += lines.size();

    lines.delete();
    for (int i = 0; i < 32; i++) begin
      lines.push_back(make_line(30, 'h300));
    end
    burst("misses to one line", next_tag, lines, 1);
    next_tag += lines.size();

    lines.delete();
    for (int i = 0; i < 20; i++) begin
      lines.push_back(make_line(40 + i / 5, 'h400 + i / 5));
    end
    burst("4 new lines, 5 misses each", next_tag, lines, 4);
    next_tag += lines.size();

    // hit latency, one way at a time in an otherwise idle core
    // The count runs from the edge that takes the request's rd_en (cycle 0 of the pipeline) to the edge
    // that takes its first beat's wr_en at the response FIFO.
    lines.delete();
    for (int i = 0; i < WAYS; i++) begin
      lines.push_back(make_line(50, 'h500 + i));
    end
    burst("misses to 4 lines of one set", next_tag, lines, 4);
    next_tag += lines.size();
    lines.push_back(make_line(10, 'h123));

    foreach (lines[i]) begin
      single.delete();
      single.push_back(lines[i]);
      send_loads(next_tag, single);
      wait_lines(next_tag, 1, "hit");
      if (!hit_way_of.exists(next_tag)) begin
        miss($sformatf("hit: tag %0d did not hit", next_tag));
      end else begin
        latency = expected[next_tag].first_cycle - issue_cycle[next_tag];
        hits_timed++;
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        $display("hit latency: set %0d way %0d, request read in cycle %0d, first response beat written in cycle %0d: %0d core cycles",
                 line_set(lines[i]), hit_way_of[next_tag], issue_cycle[next_tag], expected[next_tag].first_cycle, latency);
        if (latency > HIT_LATENCY_LIMIT) begin
          miss($sformatf("hit latency %0d core cycles, limit %0d", latency, HIT_LATENCY_LIMIT));
        end
      end
      next_tag++;
    end

    $display("tag read in cycle 1 for %0d lookups; four-way compare in cycle 2 for %0d hits and %0d misses; data read in cycle 3 for %0d hits",
             tag_reads_seen, hits_seen, misses_seen, data_reads_seen);
    if (tag_reads_seen != lookups || hits_seen + misses_seen != lookups || hits_seen != hits_timed
        || data_reads_seen != hits_seen || hits_timed != lines.size()) begin
      miss($sformatf("%0d lookups: %0d tag reads, %0d hits and %0d misses checked, %0d data reads, %0d hits timed", lookups,
             tag_reads_seen, hits_seen, misses_seen, data_reads_seen, hits_timed));
    end
    $display("lookups %0d, lines answered %0d, read frames %0d, worst hit latency %0d core cycles",
             lookups, lines_answered, read_frames, worst_latency);
    if (errors == 0) begin
      $display("CORE TEST PASS");
    end else begin
      $display("CORE TEST FAIL (%0d errors)", errors);
      $fatal(1, "core test failed");
    end
    $finish;
  end

  initial begin
    #(64'd100_000_000);
    $fatal(1, "watchdog expired");
  end

endmodule
