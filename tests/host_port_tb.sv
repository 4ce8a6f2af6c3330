`timescale 1ps/1ps

module host_port_tb;

  localparam logic [1:0] OPCODE_LOAD     = 2'd0;
  localparam logic [1:0] OPCODE_STORE    = 2'd1;
  localparam logic [1:0] OPCODE_RESERVED = 2'd2;

  int unsigned host_period = 1000;
  int unsigned core_period = 1111;
  int unsigned seed = 1;
  int unsigned errors = 0;

  logic clk_host = 1'b0;
  logic clk_core = 1'b0;
  logic rst_host_raw_n = 1'b0;
  logic rst_core_raw_n = 1'b0;
  logic host_rst_n;
  logic core_rst_n;
  logic core_rst_host_n;

  initial begin
    #($urandom_range(host_period));
    forever begin
      #(host_period / 2);
      clk_host = ~clk_host;
    end
  end

  initial begin
    #($urandom_range(core_period));
    forever begin
      #(core_period / 2);
      clk_core = ~clk_core;
    end
  end

  fmc_reset_sync u_host_reset (
    .clk         (clk_host),
    .rst_async_n (rst_host_raw_n),
    .scan_mode   (1'b0),
    .rst_n       (host_rst_n)
  );

  fmc_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_raw_n),
    .scan_mode   (1'b0),
    .rst_n       (core_rst_n)
  );

  fmc_reset_sync u_core_reset_host (
    .clk         (clk_host),
    .rst_async_n (rst_core_raw_n),
    .scan_mode   (1'b0),
    .rst_n       (core_rst_host_n)
  );

  // The port must refuse new transfers from the first clk_host edge after rst_core_n falls to the second
  // edge after it rises. This model of that window is sampled before each edge.
  logic [1:0]  core_window = 2'b00;
  int unsigned core_epoch = 1;

  always @(posedge clk_host or negedge rst_core_raw_n) begin
    if (!rst_core_raw_n) begin
      core_window <= 2'b00;
    end else begin
      core_window <= {core_window[0], 1'b1};
    end
  end

  always @(negedge rst_core_raw_n) begin
    core_epoch++;
  end

  // link side
  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic [127:0] host_req_data = '0;
  logic         host_snp_valid = 1'b0;
  logic         host_snp_ready;
  logic [127:0] host_snp_data = '0;
  logic         host_rsp_valid;
  logic         host_rsp_ready = 1'b0;
  logic [127:0] host_rsp_data;
  logic [7:0]   host_rsp_tag;
  logic [1:0]   host_rsp_kind;
  logic         host_rsp_error;
  logic         host_rsp_last;

  // host ends
  logic         req_wr_run;
  logic         req_wr_flushing;
  logic [6:0]   req_wr_free;
  logic         req_wr_en;
  logic [127:0] req_wr_data;
  logic         req_wr_end;
  logic         snp_wr_run;
  logic         snp_wr_flushing;
  logic [6:0]   snp_wr_free;
  logic         snp_wr_en;
  logic [127:0] snp_wr_data;
  logic         snp_wr_end;
  logic         rsp_rd_run;
  logic         rsp_rd_flushing;
  logic         rsp_rd_avail;
  logic         rsp_rd_en;
  logic         rsp_rd_end;
  logic [127:0] rsp_rd_data;
  logic [11:0]  rsp_rd_side;

  // core ends
  logic         req_rd_run;
  logic         req_rd_flushing;
  logic         req_rd_avail;
  logic         req_rd_en;
  logic         req_rd_end;
  logic [127:0] req_rd_data;
  logic [0:0]   req_rd_side;
  logic         snp_rd_run;
  logic         snp_rd_flushing;
  logic         snp_rd_avail;
  logic         snp_rd_en;
  logic         snp_rd_end;
  logic [127:0] snp_rd_data;
  logic [0:0]   snp_rd_side;
  logic         rsp_wr_run;
  logic         rsp_wr_flushing;
  logic [6:0]   rsp_wr_free;
  logic         rsp_wr_en = 1'b0;
  logic [127:0] rsp_wr_data = '0;
  logic [11:0]  rsp_wr_side = '0;
  logic         rsp_wr_end = 1'b0;

  fmc_host_port dut (
    .clk             (clk_host),
    .rst_n           (host_rst_n),
    .core_rst_n      (core_rst_host_n),
    .scan_en         (1'b0),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_data   (host_req_data),
    .host_snp_valid  (host_snp_valid),
    .host_snp_ready  (host_snp_ready),
    .host_snp_data   (host_snp_data),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_data   (host_rsp_data),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_kind   (host_rsp_kind),
    .host_rsp_error  (host_rsp_error),
    .host_rsp_last   (host_rsp_last),
    .req_wr_run      (req_wr_run),
    .req_wr_free     (req_wr_free),
    .req_wr_en       (req_wr_en),
    .req_wr_data     (req_wr_data),
    .req_wr_end      (req_wr_end),
    .snp_wr_run      (snp_wr_run),
    .snp_wr_flushing (snp_wr_flushing),
    .snp_wr_free     (snp_wr_free),
    .snp_wr_en       (snp_wr_en),
    .snp_wr_data     (snp_wr_data),
    .snp_wr_end      (snp_wr_end),
    .rsp_rd_flushing (rsp_rd_flushing),
    .rsp_rd_avail    (rsp_rd_avail),
    .rsp_rd_en       (rsp_rd_en),
    .rsp_rd_end      (rsp_rd_end),
    .rsp_rd_data     (rsp_rd_data),
    .rsp_rd_side     (rsp_rd_side)
  );

  fmc_async_fifo #(.SIDE_WIDTH(1)) u_req_fifo (
    .wr_clk      (clk_host),
    .wr_rst_n    (host_rst_n),
    .wr_run      (req_wr_run),
    .wr_flushing (req_wr_flushing),
    .wr_free     (req_wr_free),
    .wr_en       (req_wr_en),
    .wr_data     (req_wr_data),
    .wr_side     (1'b0),
    .wr_end      (req_wr_end),
    .wr_rewind   (1'b0),
    .rd_clk      (clk_core),
    .rd_rst_n    (core_rst_n),
    .rd_run      (req_rd_run),
    .rd_flushing (req_rd_flushing),
    .rd_avail    (req_rd_avail),
    .rd_en       (req_rd_en),
    .rd_end      (req_rd_end),
    .rd_data     (req_rd_data),
    .rd_side     (req_rd_side)
  );

  fmc_async_fifo #(.SIDE_WIDTH(1)) u_snp_fifo (
    .wr_clk      (clk_host),
    .wr_rst_n    (host_rst_n),
    .wr_run      (snp_wr_run),
    .wr_flushing (snp_wr_flushing),
    .wr_free     (snp_wr_free),
    .wr_en       (snp_wr_en),
    .wr_data     (snp_wr_data),
    .wr_side     (1'b0),
    .wr_end      (snp_wr_end),
    .wr_rewind   (1'b0),
    .rd_clk      (clk_core),
    .rd_rst_n    (core_rst_n),
    .rd_run      (snp_rd_run),
    .rd_flushing (snp_rd_flushing),
    .rd_avail    (snp_rd_avail),
    .rd_en       (snp_rd_en),
    .rd_end      (snp_rd_end),
    .rd_data     (snp_rd_data),
    .rd_side     (snp_rd_side)
  );

  fmc_async_fifo #(.SIDE_WIDTH(12)) u_rsp_fifo (
    .wr_clk      (clk_core),
    .wr_rst_n    (core_rst_n),
    .wr_run      (rsp_wr_run),
    .wr_flushing (rsp_wr_flushing),
    .wr_free     (rsp_wr_free),
    .wr_en       (rsp_wr_en),
    .wr_data     (rsp_wr_data),
    .wr_side     (rsp_wr_side),
    .wr_end      (rsp_wr_end),
    .wr_rewind   (1'b0),
    .rd_clk      (clk_host),
    .rd_rst_n    (host_rst_n),
    .rd_run      (rsp_rd_run),
    .rd_flushing (rsp_rd_flushing),
    .rd_avail    (rsp_rd_avail),
    .rd_en       (rsp_rd_en),
    .rd_end      (rsp_rd_end),
    .rd_data     (rsp_rd_data),
    .rd_side     (rsp_rd_side)
  );

  // a flush anywhere allows the transfers then in flight to vanish
  int unsigned flushes = 0;

  always @(posedge req_wr_flushing or posedge req_rd_flushing or posedge snp_wr_flushing or posedge snp_rd_flushing
           or posedge rsp_wr_flushing or posedge rsp_rd_flushing) begin
    flushes++;
  end

  // the port may take one beat after its end stops running, so a take is charged to the flush count of two cycles before
  int unsigned flushes_earlier [2];

  always @(posedge clk_host) begin
    flushes_earlier[1] <= flushes_earlier[0];
    flushes_earlier[0] <= flushes;
  end

  function automatic logic [127:0] header(input int unsigned id, input logic [1:0] opcode);
    logic [127:0] beat;
    beat = '0;
    beat[7:0] = id[7:0];
    beat[9:8] = opcode;
    beat[11:10] = id[1:0];
    beat[31:16] = 16'hffff;
    beat[63:32] = id;
    return beat;
  endfunction

  function automatic logic [127:0] store_data(input int unsigned id);
    return {id, ~id, id * 32'h9e3779b9, 32'hc0ffee00 | id[7:0]};
  endfunction

  function automatic logic [127:0] answer_data(input int unsigned id, input int unsigned beat);
    return {id, 32'(beat), ~id, 32'h0a11ce00 | 32'(beat)};
  endfunction

  // requests and snoops offered by the link controller
  typedef struct {
    int unsigned id;
    logic [1:0]  opcode;
    logic [7:0]  stamp;
    int unsigned flushes;
  } request_t;

  request_t    sent_requests [$];
  int unsigned sent_snoops [$];
  int unsigned sent_snoop_flushes [$];
  int unsigned next_id = 1;
  int unsigned snoop_model = 0;
  int unsigned request_percent = 60;
  int unsigned snoop_percent = 20;
  bit          hold_data_beat = 1'b0;
  bit          link_quiet = 1'b0;
  bit          data_beat_due = 1'b0;
  int unsigned pending_store_id;
  int unsigned headers_in_core_reset = 0;
  int unsigned cut_beats_taken = 0;
  bit          watch_cut = 1'b0;

  function automatic logic [1:0] pick_opcode();
    int unsigned roll;
    roll = $urandom_range(99);
    if (roll < 60) begin
      return OPCODE_LOAD;
    end
    if (roll < 92) begin
      return OPCODE_STORE;
    end
    return OPCODE_RESERVED;
  endfunction

  always @(posedge clk_host) begin
    bit req_taken;
    bit snp_taken;
    bit blocked;
    request_t entry;
    req_taken = host_req_valid && host_req_ready;
    snp_taken = host_snp_valid && host_snp_ready;
    blocked = !core_window[1];
    if (!host_rst_n) begin
      host_req_valid <= 1'b0;
      host_snp_valid <= 1'b0;
      data_beat_due = 1'b0;
      snoop_model = 0;
    end else begin
      if (req_taken) begin
        if (data_beat_due && host_req_data == store_data(pending_store_id)) begin
          data_beat_due = 1'b0;
          if (watch_cut) begin
            cut_beats_taken++;
          end
        end else begin
          if (blocked) begin
            $error("request %0d taken at %0t while the core was in reset", host_req_data[63:32], $time);
            headers_in_core_reset++;
          end
          entry.id = host_req_data[63:32];
          entry.opcode = host_req_data[9:8];
          entry.stamp = 8'(snoop_model);
          entry.flushes = flushes_earlier[1];
          sent_requests.push_back(entry);
          if (entry.opcode == OPCODE_STORE) begin
            data_beat_due = 1'b1;
            pending_store_id = entry.id;
          end
        end
        host_req_valid <= 1'b0;
      end
      if (snp_taken) begin
        if (blocked) begin
          $error("snoop %0d taken at %0t while the core was in reset", host_snp_data[63:32], $time);
          headers_in_core_reset++;
        end
        sent_snoops.push_back(host_snp_data[63:32]);
        sent_snoop_flushes.push_back(flushes_earlier[1]);
        host_snp_valid <= 1'b0;
      end
      if (snp_wr_flushing) begin
        snoop_model = 0;
      end else begin
        snoop_model = snoop_model + 32'(snp_taken);
      end

      // a beat, once offered, stays until it is taken
      if (!host_req_valid || req_taken) begin
        if (data_beat_due) begin
          if (!hold_data_beat && ($urandom_range(99) < request_percent)) begin
            host_req_valid <= 1'b1;
            host_req_data  <= store_data(pending_store_id);
          end
        end else if (!link_quiet && ($urandom_range(99) < request_percent)) begin
          host_req_valid <= 1'b1;
          host_req_data  <= header(next_id, pick_opcode());
          next_id++;
        end
      end
      if ((!host_snp_valid || snp_taken) && !link_quiet && ($urandom_range(99) < snoop_percent)) begin
        host_snp_valid <= 1'b1;
        host_snp_data  <= header(next_id, 2'd0);
        next_id++;
      end
    end
  end

  // core side: read requests and snoops, answer each in arrival order
  typedef struct {
    int unsigned id;
    int unsigned beats;
    logic [1:0]  kind;
    logic        error;
    int unsigned epoch;
  } answer_t;

  answer_t     answers_due [$];
  answer_t     answers_sent [$];
  int unsigned answers_sent_flushes [$];
  int unsigned requests_checked = 0;
  int unsigned snoops_checked = 0;
  int unsigned stores_checked = 0;
  int unsigned core_read_percent = 80;

  logic        q_arriving = 1'b0;
  logic        q_more = 1'b0;
  logic        q_want = 1'b0;
  logic        q_active;
  logic        q_data_now = 1'b0;
  int unsigned q_store_id;

  assign q_active   = q_arriving ? (!q_data_now && req_rd_data[9:8] == OPCODE_STORE) : q_more;
  assign req_rd_en  = core_rst_n && q_want && (q_active || req_rd_avail);
  assign req_rd_end = q_arriving && (q_data_now || req_rd_data[9:8] != OPCODE_STORE);

  function automatic answer_t answer_for(input int unsigned id, input logic [1:0] opcode);
    answer_t result;
    result.id = id;
    result.beats = (opcode == OPCODE_LOAD) ? 4 : 1;
    result.kind = (opcode == OPCODE_STORE) ? 2'd1 : 2'd0;
    result.error = (opcode == OPCODE_RESERVED);
    result.epoch = 0;
    return result;
  endfunction

  task automatic check_request(input logic [127:0] beat);
    request_t expected;
    logic [127:0] sent;
    int unsigned id;
    id = beat[63:32];
    while (sent_requests.size() != 0 && sent_requests[0].id != id) begin
      if (sent_requests[0].flushes == flushes) begin
        $error("request %0d (opcode %0d) lost without a flush, core read %0d", sent_requests[0].id, sent_requests[0].opcode, id);
        errors++;
      end
      void'(sent_requests.pop_front());
    end
    if (sent_requests.size() == 0) begin
      $error("core read an unknown request beat %h", beat);
      errors++;
      return;
    end
    expected = sent_requests.pop_front();
    sent = header(expected.id, expected.opcode);
    if (beat[119:0] != sent[119:0]) begin
      $error("request %0d header %h", id, beat);
      errors++;
    end
    if (beat[127:120] != expected.stamp) begin
      $error("request %0d stamp %0d, expected %0d", id, beat[127:120], expected.stamp);
      errors++;
    end
    requests_checked++;
    if (expected.opcode == OPCODE_STORE) begin
      q_store_id = id;
    end else begin
      answers_due.push_back(answer_for(id, expected.opcode));
    end
  endtask

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      q_arriving <= 1'b0;
      q_more     <= 1'b0;
      q_want     <= 1'b0;
      q_data_now <= 1'b0;
    end else begin
      if (q_arriving) begin
        if (q_data_now) begin
          if (req_rd_data != store_data(q_store_id)) begin
            $error("store %0d data beat %h", q_store_id, req_rd_data);
            errors++;
          end
          stores_checked++;
          answers_due.push_back(answer_for(q_store_id, OPCODE_STORE));
        end else begin
          check_request(req_rd_data);
        end
      end
      if (req_rd_en) begin
        q_data_now <= q_active;
      end
      q_arriving <= req_rd_en;
      q_more     <= q_active && !req_rd_en;
      q_want     <= ($urandom_range(99) < core_read_percent) && (answers_due.size() < 8);
    end
  end

  logic s_arriving = 1'b0;
  logic s_want = 1'b0;

  assign snp_rd_en  = core_rst_n && snp_rd_avail && s_want;
  assign snp_rd_end = s_arriving;

  always @(posedge clk_core) begin
    int unsigned id;
    if (!core_rst_n) begin
      s_arriving <= 1'b0;
      s_want     <= 1'b0;
    end else begin
      if (s_arriving) begin
        id = snp_rd_data[63:32];
        while (sent_snoops.size() != 0 && sent_snoops[0] != id) begin
          if (sent_snoop_flushes[0] == flushes) begin
            $error("snoop %0d lost without a flush", sent_snoops[0]);
            errors++;
          end
          void'(sent_snoops.pop_front());
          void'(sent_snoop_flushes.pop_front());
        end
        if (sent_snoops.size() == 0) begin
          $error("core read an unknown snoop %h", snp_rd_data);
          errors++;
        end else begin
          void'(sent_snoops.pop_front());
          void'(sent_snoop_flushes.pop_front());
          snoops_checked++;
          answers_due.push_back('{id: id, beats: 1, kind: 2'd2, error: 1'b0, epoch: 0});
        end
      end
      s_arriving <= snp_rd_en;
      s_want     <= ($urandom_range(99) < 50) && (answers_due.size() < 8);
    end
  end

  // core side: write answers whole into the response FIFO
  bit          a_active = 1'b0;
  answer_t     a_current;
  int unsigned a_beat;

  always @(posedge clk_core) begin
    bit fired;
    fired = rsp_wr_en && rsp_wr_run;
    if (!core_rst_n) begin
      a_active = 1'b0;
      answers_due.delete();
      rsp_wr_en <= 1'b0;
    end else begin
      if (fired) begin
        if (rsp_wr_end) begin
          a_current.epoch = core_epoch;
          answers_sent.push_back(a_current);
          answers_sent_flushes.push_back(flushes);
          a_active = 1'b0;
        end else begin
          a_beat++;
        end
      end
      if (a_active && !rsp_wr_run) begin
        a_active = 1'b0;
      end
      rsp_wr_en <= 1'b0;
      if (!a_active && answers_due.size() != 0 && rsp_wr_run && rsp_wr_free >= 7'd5) begin
        a_current = answers_due.pop_front();
        a_beat = 0;
        a_active = 1'b1;
      end
      if (a_active && ($urandom_range(99) < 90)) begin
        rsp_wr_en   <= 1'b1;
        rsp_wr_data <= answer_data(a_current.id, a_beat);
        rsp_wr_side <= {a_current.id[7:0], a_current.kind, a_current.error, a_beat == a_current.beats - 1};
        rsp_wr_end  <= (a_beat == a_current.beats - 1);
      end
    end
  end

  // link side: take responses, check order, content and that a line is never cut
  int unsigned ready_percent = 70;
  bit          always_ready = 1'b0;
  bit          line_open = 1'b0;
  bit          line_timed = 1'b0;
  answer_t     line;
  int unsigned line_beat;
  int unsigned lines_timed = 0;
  int unsigned responses_taken = 0;
  int unsigned beats_taken = 0;
  bit          beat_shown = 1'b0;
  logic [127:0] shown_data;
  int unsigned shown_epoch = 0;

  // a response written before a core reset must not start once the port has seen that reset
  function automatic void check_start(input int unsigned id);
    foreach (answers_sent[i]) begin
      if (answers_sent[i].id == id) begin
        if (answers_sent[i].epoch < shown_epoch) begin
          $error("response %0d from before a core reset started at %0t", id, $time);
          errors++;
        end
        return;
      end
    end
  endfunction

  always @(posedge clk_host) begin
    bit taken;
    int unsigned id;
    taken = host_rsp_valid && host_rsp_ready;
    if (!host_rst_n) begin
      line_open = 1'b0;
      beat_shown = 1'b0;
      host_rsp_ready <= 1'b0;
    end else begin
      if (beat_shown && (!host_rsp_valid || host_rsp_data != shown_data)) begin
        $error("response beat %h withdrawn before it was taken", shown_data);
        errors++;
      end
      if (host_rsp_valid && !beat_shown && !line_open) begin
        check_start(host_rsp_data[127:96]);
      end
      beat_shown = host_rsp_valid && !host_rsp_ready;
      shown_data = host_rsp_data;
      if (line_open && host_rsp_ready && !host_rsp_valid) begin
        $error("line %0d paused at beat %0d while ready was 1", line.id, line_beat);
        errors++;
      end
      if (line_open && !host_rsp_ready) begin
        line_timed = 1'b0;
      end
      if (taken) begin
        beats_taken++;
        id = host_rsp_data[127:96];
        if (!line_open) begin
          while (answers_sent.size() != 0 && answers_sent[0].id != id) begin
            if (answers_sent_flushes[0] == flushes) begin
              $error("response %0d lost without a flush", answers_sent[0].id);
              errors++;
            end
            void'(answers_sent.pop_front());
            void'(answers_sent_flushes.pop_front());
          end
          if (answers_sent.size() == 0) begin
            $error("unknown response beat %h", host_rsp_data);
            errors++;
          end else begin
            line = answers_sent.pop_front();
            void'(answers_sent_flushes.pop_front());
            line_open = 1'b1;
            line_beat = 0;
            line_timed = always_ready && (line.beats == 4);
          end
        end
        if (line_open) begin
          if (host_rsp_data != answer_data(line.id, line_beat) || host_rsp_tag != line.id[7:0] || host_rsp_kind != line.kind
              || host_rsp_error != line.error || host_rsp_last != (line_beat == line.beats - 1)) begin
            $error("response %0d beat %0d: %h tag %h kind %0d error %b last %b", line.id, line_beat, host_rsp_data,
                   host_rsp_tag, host_rsp_kind, host_rsp_error, host_rsp_last);
            errors++;
          end
          line_beat++;
          if (line_beat == line.beats) begin
            line_open = 1'b0;
            responses_taken++;
            if (line_timed) begin
              lines_timed++;
            end
          end
        end
      end
      host_rsp_ready <= always_ready || ($urandom_range(99) < ready_percent);
    end
    shown_epoch = core_epoch;
  end

  // scenarios
  task automatic pulse_core_reset(input int unsigned cycles);
    // the reset falls between clk_host edges, so that every edge sees it settled
    #($urandom_range(1, host_period - 1));
    rst_core_raw_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    rst_core_raw_n = 1'b1;
  endtask

  task automatic expect_progress(input string what);
    int unsigned start;
    int unsigned waited;
    start = responses_taken;
    waited = 0;
    while (responses_taken < start + 8 && waited < 20000) begin
      @(posedge clk_host);
      waited++;
    end
    if (responses_taken < start + 8) begin
      $error("no responses after %s", what);
      errors++;
    end
  endtask

  task automatic wait_for_data_beat();
    int unsigned waited;
    waited = 0;
    while (data_beat_due && waited < 40) begin
      @(posedge clk_host);
      waited++;
    end
  endtask

  task automatic cut_store(input bit release_while_flushing);
    int unsigned taken_before;
    wait (!data_beat_due);
    hold_data_beat = 1'b1;
    wait (data_beat_due);
    repeat (3) @(posedge clk_host);
    link_quiet = 1'b1;
    watch_cut = 1'b1;
    taken_before = cut_beats_taken;
    #(host_period / 3);
    rst_core_raw_n = 1'b0;
    wait (!req_wr_run);
    @(posedge clk_host);
    if (release_while_flushing) begin
      hold_data_beat = 1'b0;
      wait_for_data_beat();
      if (data_beat_due) begin
        $error("data beat of a cut store not taken while the core was in reset");
        errors++;
      end
      repeat (6) @(posedge clk_core);
      rst_core_raw_n = 1'b1;
    end else begin
      repeat (6) @(posedge clk_core);
      rst_core_raw_n = 1'b1;
      wait (req_wr_run);
      repeat (20) @(posedge clk_host);
      hold_data_beat = 1'b0;
      wait_for_data_beat();
    end
    if (cut_beats_taken != taken_before + 1) begin
      $error("data beat of a cut store was not taken");
      errors++;
    end
    watch_cut = 1'b0;
    link_quiet = 1'b0;
    expect_progress("cut store");
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("host_ps=%d", host_period));
    void'($value$plusargs("core_ps=%d", core_period));

    #(time'(host_period) * 4 + time'(core_period) * 4);
    rst_host_raw_n = 1'b1;
    rst_core_raw_n = 1'b1;
    expect_progress("power-up");

    // random traffic and random ready
    repeat (4000) @(posedge clk_host);

    // lines under a held ready must leave in four consecutive cycles
    always_ready = 1'b1;
    request_percent = 90;
    snoop_percent = 5;
    repeat (4000) @(posedge clk_host);
    always_ready = 1'b0;
    request_percent = 60;
    snoop_percent = 20;

    // a store header cut by a core reset takes its data beat with it
    for (int unsigned round = 0; round < 6; round++) begin
      cut_store(round % 2 == 0);
    end

    // core and host resets in mid-traffic, and a request offered right after each
    for (int unsigned round = 0; round < 20; round++) begin
      always_ready = (round % 2 == 0);
      repeat ($urandom_range(20, 400)) @(posedge clk_host);
      if (round % 3 == 2) begin
        rst_host_raw_n = 1'b0;
        repeat ($urandom_range(1, 30)) @(posedge clk_host);
        rst_host_raw_n = 1'b1;
      end else begin
        pulse_core_reset($urandom_range(1, 30));
      end
      expect_progress("reset in traffic");
    end

    // A core reset shorter than a core cycle is stretched by the synchronizers, so the port may see it end
    // before the response FIFO's host end has seen the flush.
    for (int unsigned round = 0; round < 8; round++) begin
      repeat ($urandom_range(20, 400)) @(posedge clk_host);
      #(host_period * 3 / 4);
      rst_core_raw_n = 1'b0;
      #(host_period / 8);
      rst_core_raw_n = 1'b1;
      expect_progress("short core reset");
    end
    always_ready = 1'b0;

    // drain
    link_quiet = 1'b1;
    ready_percent = 100;
    repeat (3000) @(posedge clk_host);
    if (answers_sent.size() != 0 || answers_due.size() != 0 || line_open) begin
      $error("%0d responses never reached the link", answers_sent.size() + answers_due.size());
      errors++;
    end
    foreach (sent_requests[i]) begin
      if (sent_requests[i].flushes == flushes) begin
        $error("request %0d never reached the core", sent_requests[i].id);
        errors++;
      end
    end
    foreach (sent_snoops[i]) begin
      if (sent_snoop_flushes[i] == flushes) begin
        $error("snoop %0d never reached the core", sent_snoops[i]);
        errors++;
      end
    end
    if (headers_in_core_reset != 0) begin
      $error("%0d requests or snoops taken while the core was in reset", headers_in_core_reset);
      errors++;
    end

    $display("requests %0d stores %0d snoops %0d responses %0d beats %0d timed lines %0d cut data beats %0d flushes %0d",
             requests_checked, stores_checked, snoops_checked, responses_taken, beats_taken, lines_timed, cut_beats_taken, flushes);
    if (errors == 0 && lines_timed > 100 && cut_beats_taken == 6 && stores_checked > 100 && snoops_checked > 100) begin
      $display("HOST PORT TEST PASS");
    end else begin
      $display("HOST PORT TEST FAIL (%0d errors)", errors);
      $fatal(1, "host port test failed");
    end
    $finish;
  end

  initial begin
    #(64'd1_000_000_000);
    $fatal(1, "watchdog expired");
  end

endmodule
