`timescale 1ps/1ps

module mac_port_tb;

  int unsigned mac_period = 1241;
  int unsigned core_period = 1111;
  int unsigned seed = 1;
  int unsigned errors = 0;

  logic clk_mac = 1'b0;
  logic clk_core = 1'b0;
  logic rst_mac_raw_n = 1'b0;
  logic rst_core_raw_n = 1'b0;
  logic mac_rst_n;
  logic core_rst_n;
  logic core_rst_mac_n;

  initial begin
    #($urandom_range(mac_period));
    forever begin
      #(mac_period / 2);
      clk_mac = ~clk_mac;
    end
  end

  initial begin
    #($urandom_range(core_period));
    forever begin
      #(core_period / 2);
      clk_core = ~clk_core;
    end
  end

  fmc_reset_sync u_mac_reset (
    .clk         (clk_mac),
    .rst_async_n (rst_mac_raw_n),
    .scan_mode   (1'b0),
    .rst_n       (mac_rst_n)
  );

  fmc_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_raw_n),
    .scan_mode   (1'b0),
    .rst_n       (core_rst_n)
  );

  fmc_reset_sync u_core_reset_mac (
    .clk         (clk_mac),
    .rst_async_n (rst_core_raw_n),
    .scan_mode   (1'b0),
    .rst_n       (core_rst_mac_n)
  );

  // The port must start no rx frame from the first clk_mac edge after rst_core_n falls to the second edge
  // after it rises. This model of that window is sampled before each edge.
  logic [1:0]  core_window = 2'b00;
  int unsigned core_epoch = 1;

  always @(posedge clk_mac or negedge rst_core_raw_n) begin
    if (!rst_core_raw_n) begin
      core_window <= 2'b00;
    end else begin
      core_window <= {core_window[0], 1'b1};
    end
  end

  always @(negedge rst_core_raw_n) begin
    core_epoch++;
  end

  logic         mac_tx_tvalid;
  logic         mac_tx_tready = 1'b0;
  logic [127:0] mac_tx_tdata;
  logic         mac_tx_tlast;
  logic         mac_rx_tvalid = 1'b0;
  logic         mac_rx_tready;
  logic [127:0] mac_rx_tdata = '0;
  logic [15:0]  mac_rx_tkeep = '1;
  logic         mac_rx_tlast = 1'b0;

  logic         tx_rd_run;
  logic         tx_rd_flushing;
  logic         tx_rd_avail;
  logic         tx_rd_en;
  logic         tx_rd_end;
  logic [127:0] tx_rd_data;
  logic [0:0]   tx_rd_side;
  logic         rx_wr_run;
  logic         rx_wr_flushing;
  logic [6:0]   rx_wr_free;
  logic         rx_wr_en;
  logic [127:0] rx_wr_data;
  logic [1:0]   rx_wr_side;
  logic         rx_wr_end;
  logic         rx_wr_rewind;

  logic         tx_wr_run;
  logic         tx_wr_flushing;
  logic [6:0]   tx_wr_free;
  logic         tx_wr_en = 1'b0;
  logic [127:0] tx_wr_data = '0;
  logic [0:0]   tx_wr_side = '0;
  logic         tx_wr_end = 1'b0;
  logic         rx_rd_run;
  logic         rx_rd_flushing;
  logic         rx_rd_avail;
  logic         rx_rd_en;
  logic         rx_rd_end;
  logic [127:0] rx_rd_data;
  logic [1:0]   rx_rd_side;

  fmc_mac_port dut (
    .clk            (clk_mac),
    .rst_n          (mac_rst_n),
    .core_rst_n     (core_rst_mac_n),
    .scan_en        (1'b0),
    .mac_tx_tvalid  (mac_tx_tvalid),
    .mac_tx_tready  (mac_tx_tready),
    .mac_tx_tdata   (mac_tx_tdata),
    .mac_tx_tlast   (mac_tx_tlast),
    .mac_rx_tvalid  (mac_rx_tvalid),
    .mac_rx_tready  (mac_rx_tready),
    .mac_rx_tdata   (mac_rx_tdata),
    .mac_rx_tkeep   (mac_rx_tkeep),
    .mac_rx_tlast   (mac_rx_tlast),
    .tx_rd_flushing (tx_rd_flushing),
    .tx_rd_avail    (tx_rd_avail),
    .tx_rd_en       (tx_rd_en),
    .tx_rd_end      (tx_rd_end),
    .tx_rd_data     (tx_rd_data),
    .tx_rd_side     (tx_rd_side),
    .rx_wr_run      (rx_wr_run),
    .rx_wr_free     (rx_wr_free),
    .rx_wr_en       (rx_wr_en),
    .rx_wr_data     (rx_wr_data),
    .rx_wr_side     (rx_wr_side),
    .rx_wr_end      (rx_wr_end),
    .rx_wr_rewind   (rx_wr_rewind)
  );

  fmc_async_fifo #(.SIDE_WIDTH(1)) u_tx_fifo (
    .wr_clk      (clk_core),
    .wr_rst_n    (core_rst_n),
    .wr_run      (tx_wr_run),
    .wr_flushing (tx_wr_flushing),
    .wr_free     (tx_wr_free),
    .wr_en       (tx_wr_en),
    .wr_data     (tx_wr_data),
    .wr_side     (tx_wr_side),
    .wr_end      (tx_wr_end),
    .wr_rewind   (1'b0),
    .rd_clk      (clk_mac),
    .rd_rst_n    (mac_rst_n),
    .rd_run      (tx_rd_run),
    .rd_flushing (tx_rd_flushing),
    .rd_avail    (tx_rd_avail),
    .rd_en       (tx_rd_en),
    .rd_end      (tx_rd_end),
    .rd_data     (tx_rd_data),
    .rd_side     (tx_rd_side)
  );

  fmc_async_fifo #(.SIDE_WIDTH(2)) u_rx_fifo (
    .wr_clk      (clk_mac),
    .wr_rst_n    (mac_rst_n),
    .wr_run      (rx_wr_run),
    .wr_flushing (rx_wr_flushing),
    .wr_free     (rx_wr_free),
    .wr_en       (rx_wr_en),
    .wr_data     (rx_wr_data),
    .wr_side     (rx_wr_side),
    .wr_end      (rx_wr_end),
    .wr_rewind   (rx_wr_rewind),
    .rd_clk      (clk_core),
    .rd_rst_n    (core_rst_n),
    .rd_run      (rx_rd_run),
    .rd_flushing (rx_rd_flushing),
    .rd_avail    (rx_rd_avail),
    .rd_en       (rx_rd_en),
    .rd_end      (rx_rd_end),
    .rd_data     (rx_rd_data),
    .rd_side     (rx_rd_side)
  );

  // a flush of a FIFO allows the transfers then in it to vanish
  int unsigned tx_flushes = 0;
  int unsigned rx_flushes = 0;
  int unsigned rx_flushes_earlier [2];

  always @(posedge tx_wr_flushing or posedge tx_rd_flushing) begin
    tx_flushes++;
  end

  always @(posedge rx_wr_flushing or posedge rx_rd_flushing) begin
    rx_flushes++;
  end

  always @(posedge clk_mac) begin
    rx_flushes_earlier[1] <= rx_flushes_earlier[0];
    rx_flushes_earlier[0] <= rx_flushes;
  end

  // no frame published before the rx read end last cleared can still arrive
  int unsigned rx_clears = 0;

  always @(posedge u_rx_fifo.rd_state[1]) begin
    rx_clears++;
  end

  function automatic logic [127:0] frame_beat(input int unsigned id, input int unsigned beat, input int unsigned length);
    return {id, 32'(beat), 32'(length), ~id ^ (32'(beat) << 8)};
  endfunction

  typedef struct {
    int unsigned id;
    int unsigned length;
    int unsigned partial_beat;
    int unsigned flushes;
    int unsigned epoch;
    int unsigned clears;
  } frame_t;

  // core side of tx: whole frames into the FIFO
  frame_t      tx_sent [$];
  int unsigned tx_next_id = 1;
  bit          t_active = 1'b0;
  frame_t      t_frame;
  int unsigned t_beat;
  int unsigned tx_write_percent = 80;

  always @(posedge clk_core) begin
    bit fired;
    fired = tx_wr_en && tx_wr_run;
    if (!core_rst_n) begin
      t_active = 1'b0;
      tx_wr_en <= 1'b0;
    end else begin
      if (fired) begin
        if (tx_wr_end) begin
          t_frame.flushes = tx_flushes;
          t_frame.epoch = core_epoch;
          tx_sent.push_back(t_frame);
          t_active = 1'b0;
        end else begin
          t_beat++;
        end
      end
      if (t_active && !tx_wr_run) begin
        t_active = 1'b0;
      end
      tx_wr_en <= 1'b0;
      if (!t_active && tx_wr_run && ($urandom_range(99) < tx_write_percent)) begin
        t_frame.id = tx_next_id;
        t_frame.length = $urandom_range(4, 12);
        if (tx_wr_free >= 7'(t_frame.length + 1)) begin
          tx_next_id++;
          t_beat = 0;
          t_active = 1'b1;
        end
      end
      if (t_active && ($urandom_range(99) < 85)) begin
        tx_wr_en   <= 1'b1;
        tx_wr_data <= frame_beat(t_frame.id, t_beat, t_frame.length);
        tx_wr_side <= (t_beat == t_frame.length - 1);
        tx_wr_end  <= (t_beat == t_frame.length - 1);
      end
    end
  end

  // MAC side of tx: frames whole, in order, without a gap while tready is 1
  int unsigned tx_ready_percent = 70;
  bit          m_open = 1'b0;
  frame_t      m_frame;
  int unsigned m_beat;
  int unsigned tx_frames = 0;
  bit          beat_shown = 1'b0;
  logic [127:0] shown_data;
  int unsigned shown_epoch = 0;

  // a frame written before a core reset must not start once the port has seen that reset
  function automatic void check_start(input int unsigned id);
    foreach (tx_sent[i]) begin
      if (tx_sent[i].id == id) begin
        if (tx_sent[i].epoch < shown_epoch) begin
          $error("tx frame %0d from before a core reset started at %0t", id, $time);
          errors++;
        end
        return;
      end
    end
  endfunction

  always @(posedge clk_mac) begin
    int unsigned id;
    if (!mac_rst_n) begin
      m_open = 1'b0;
      beat_shown = 1'b0;
      mac_tx_tready <= 1'b0;
    end else begin
      if (beat_shown && (!mac_tx_tvalid || mac_tx_tdata != shown_data)) begin
        $error("tx beat %h withdrawn before it was taken", shown_data);
        errors++;
      end
      if (mac_tx_tvalid && !beat_shown && !m_open) begin
        check_start(mac_tx_tdata[127:96]);
      end
      beat_shown = mac_tx_tvalid && !mac_tx_tready;
      shown_data = mac_tx_tdata;
      if (m_open && mac_tx_tready && !mac_tx_tvalid) begin
        $error("tx frame %0d paused at beat %0d while tready was 1", m_frame.id, m_beat);
        errors++;
      end
      if (mac_tx_tvalid && mac_tx_tready) begin
        if (!m_open) begin
          id = mac_tx_tdata[127:96];
          while (tx_sent.size() != 0 && tx_sent[0].id != id) begin
            if (tx_sent[0].flushes == tx_flushes) begin
              $error("tx frame %0d lost without a flush", tx_sent[0].id);
              errors++;
            end
            void'(tx_sent.pop_front());
          end
          if (tx_sent.size() == 0) begin
            $error("unknown tx beat %h", mac_tx_tdata);
            errors++;
          end else begin
            m_frame = tx_sent.pop_front();
            m_open = 1'b1;
            m_beat = 0;
          end
        end
        if (m_open) begin
          if (mac_tx_tdata != frame_beat(m_frame.id, m_beat, m_frame.length) || mac_tx_tlast != (m_beat == m_frame.length - 1)) begin
            $error("tx frame %0d beat %0d: %h last %b", m_frame.id, m_beat, mac_tx_tdata, mac_tx_tlast);
            errors++;
          end
          m_beat++;
          if (m_beat == m_frame.length) begin
            m_open = 1'b0;
            tx_frames++;
          end
        end
      end
      mac_tx_tready <= ($urandom_range(99) < tx_ready_percent);
    end
    shown_epoch = core_epoch;
  end

  // MAC side of rx: frames of 4 to 40 beats, some with a partial beat
  frame_t      rx_sent [$];
  int unsigned rx_next_id = 1;
  bit          x_active = 1'b0;
  frame_t      x_frame;
  int unsigned x_beat;
  int unsigned rx_send_percent = 80;
  int unsigned rx_starts_in_reset = 0;
  int unsigned rx_oversize_sent = 0;
  int unsigned rx_cut = 0;
  bit          rx_quiet = 1'b0;

  task automatic offer_rx_beat();
    mac_rx_tvalid <= 1'b1;
    mac_rx_tdata  <= frame_beat(x_frame.id, x_beat, x_frame.length);
    mac_rx_tkeep  <= (x_beat == x_frame.partial_beat) ? 16'h0fff : 16'hffff;
    mac_rx_tlast  <= (x_beat == x_frame.length - 1);
  endtask

  always @(posedge clk_mac) begin
    bit taken;
    int unsigned roll;
    taken = mac_rx_tvalid && mac_rx_tready;
    if (!mac_rst_n) begin
      x_active = 1'b0;
      mac_rx_tvalid <= 1'b0;
    end else begin
      if (taken) begin
        if (x_beat == 0) begin
          if (!core_window[1]) begin
            $error("rx frame %0d started at %0t while the core was in reset", x_frame.id, $time);
            rx_starts_in_reset++;
          end
          x_frame.flushes = rx_flushes_earlier[1];
        end
        // the runt of an oversize frame is published as its 33rd beat arrives; a frame that met a flush is dropped
        if ((x_beat == 32 && x_frame.length > 32) || (x_beat == x_frame.length - 1 && x_frame.length <= 32)) begin
          if (x_frame.flushes == rx_flushes) begin
            x_frame.clears = rx_clears;
            rx_sent.push_back(x_frame);
          end else begin
            rx_cut++;
          end
        end
        if (x_beat == x_frame.length - 1) begin
          x_active = 1'b0;
        end else begin
          x_beat++;
        end
        mac_rx_tvalid <= 1'b0;
      end
      if (!x_active && !rx_quiet && ($urandom_range(99) < 30)) begin
        roll = $urandom_range(99);
        x_frame.id = rx_next_id;
        rx_next_id++;
        x_frame.length = (roll < 8) ? $urandom_range(33, 40) : (roll < 15) ? 32 : $urandom_range(4, 12);
        x_frame.partial_beat = ($urandom_range(3) == 0) ? $urandom_range(x_frame.length - 1) : 99;
        if (x_frame.length > 32) begin
          rx_oversize_sent++;
        end
        x_beat = 0;
        x_active = 1'b1;
      end
      if (x_active && (!mac_rx_tvalid || taken) && ($urandom_range(99) < rx_send_percent)) begin
        offer_rx_beat();
      end
    end
  end

  // core side of rx: whole frames, and a one-beat runt for each oversize frame
  int unsigned rx_read_percent = 80;
  int unsigned rx_frames = 0;
  int unsigned runts = 0;
  logic        c_arriving = 1'b0;
  logic        c_more = 1'b0;
  logic        c_want = 1'b0;
  logic        c_active;
  bit          c_open = 1'b0;
  frame_t      c_frame;
  int unsigned c_beat;

  assign c_active  = c_arriving ? !rx_rd_side[0] : c_more;
  assign rx_rd_en  = core_rst_n && c_want && (c_active || rx_rd_avail);
  assign rx_rd_end = c_arriving && rx_rd_side[0];

  // a runt carries no id, so the frames that a clear has voided are passed over first
  task automatic open_rx_frame(input bit runt, input int unsigned id);
    while (rx_sent.size() != 0 && rx_sent[0].clears != rx_clears) begin
      void'(rx_sent.pop_front());
    end
    while (rx_sent.size() != 0 && (runt ? rx_sent[0].length <= 32 : rx_sent[0].id != id)) begin
      if (rx_sent[0].flushes == rx_flushes) begin
        $error("rx frame %0d lost without a flush; core read %h side %b", rx_sent[0].id, rx_rd_data, rx_rd_side);
        errors++;
      end
      void'(rx_sent.pop_front());
    end
    if (rx_sent.size() == 0) begin
      $error("core read an unknown rx beat %h side %b", rx_rd_data, rx_rd_side);
      errors++;
      return;
    end
    c_frame = rx_sent.pop_front();
    c_open = 1'b1;
    c_beat = 0;
  endtask

  always @(posedge clk_core) begin
    bit runt;
    if (!core_rst_n) begin
      c_arriving <= 1'b0;
      c_more     <= 1'b0;
      c_want     <= 1'b0;
      c_open = 1'b0;
    end else begin
      if (c_arriving) begin
        runt = !c_open && rx_rd_data == '0;
        if (!c_open) begin
          open_rx_frame(runt, rx_rd_data[127:96]);
        end
        if (c_open && c_frame.length > 32) begin
          if (rx_rd_data != '0 || rx_rd_side != 2'b11) begin
            $error("oversize frame %0d not replaced by a runt: %h side %b", c_frame.id, rx_rd_data, rx_rd_side);
            errors++;
          end
          runts++;
          rx_frames++;
          c_open = 1'b0;
        end else if (c_open) begin
          if (rx_rd_data != frame_beat(c_frame.id, c_beat, c_frame.length)
              || rx_rd_side != {c_beat == c_frame.partial_beat, c_beat == c_frame.length - 1}) begin
            $error("rx frame %0d beat %0d: %h side %b", c_frame.id, c_beat, rx_rd_data, rx_rd_side);
            errors++;
          end
          c_beat++;
          if (c_beat == c_frame.length) begin
            c_open = 1'b0;
            rx_frames++;
          end
        end
      end
      c_arriving <= rx_rd_en;
      c_more     <= c_active && !rx_rd_en;
      c_want     <= ($urandom_range(99) < rx_read_percent);
    end
  end

  // scenarios
  task automatic expect_progress(input string what);
    int unsigned start_tx;
    int unsigned start_rx;
    int unsigned waited;
    start_tx = tx_frames;
    start_rx = rx_frames;
    waited = 0;
    while ((tx_frames < start_tx + 4 || rx_frames < start_rx + 4) && waited < 40000) begin
      @(posedge clk_mac);
      waited++;
    end
    if (tx_frames < start_tx + 4 || rx_frames < start_rx + 4) begin
      $error("no frames after %s", what);
      errors++;
    end
  endtask

  initial begin
    int unsigned cycles;
    int unsigned cut_id;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mac_ps=%d", mac_period));
    void'($value$plusargs("core_ps=%d", core_period));

    #(time'(mac_period) * 4 + time'(core_period) * 4);
    rst_mac_raw_n = 1'b1;
    rst_core_raw_n = 1'b1;
    expect_progress("power-up");
    repeat (6000) @(posedge clk_mac);

    // slow core reads, so the rx rows fill and frame starts wait for room
    rx_read_percent = 10;
    repeat (6000) @(posedge clk_mac);
    rx_read_percent = 80;

    // a core reset while the MAC is in a frame: the rest is taken and dropped, then tready stays low
    for (int unsigned round = 0; round < 12; round++) begin
      wait (x_active && x_beat >= 2);
      cut_id = x_frame.id;
      #(mac_period / 3);
      rst_core_raw_n = 1'b0;
      cycles = 0;
      while (x_active && x_frame.id == cut_id && cycles < 200) begin
        @(posedge clk_mac);
        cycles++;
      end
      if (x_active && x_frame.id == cut_id) begin
        $error("rx frame %0d not taken to tlast while the core was in reset (beat %0d of %0d)", x_frame.id, x_beat,
               x_frame.length);
        errors++;
      end
      repeat ((round % 2 == 0) ? 300 : 3) @(posedge clk_mac);
      rst_core_raw_n = 1'b1;
      expect_progress("core reset");
    end

    // MAC and core resets at random points
    for (int unsigned round = 0; round < 30; round++) begin
      repeat ($urandom_range(20, 800)) @(posedge clk_mac);
      if (round % 2 == 0) begin
        rst_mac_raw_n = 1'b0;
        repeat ($urandom_range(1, 20)) @(posedge clk_mac);
        rst_mac_raw_n = 1'b1;
      end else begin
        // the reset falls between clk_mac edges, so that every edge sees it settled
        #($urandom_range(1, mac_period - 1));
        rst_core_raw_n = 1'b0;
        repeat ($urandom_range(1, 20)) @(posedge clk_core);
        rst_core_raw_n = 1'b1;
      end
      expect_progress("random reset");
    end

    // A core reset shorter than a core cycle is stretched by the synchronizers, so the port may see it end
    // before the tx FIFO's MAC end has seen the flush.
    for (int unsigned round = 0; round < 12; round++) begin
      repeat ($urandom_range(20, 800)) @(posedge clk_mac);
      #(mac_period * 3 / 4);
      rst_core_raw_n = 1'b0;
      #(mac_period / 8);
      rst_core_raw_n = 1'b1;
      expect_progress("short core reset");
    end

    // drain
    rx_quiet = 1'b1;
    tx_write_percent = 0;
    tx_ready_percent = 100;
    rx_read_percent = 100;
    repeat (3000) @(posedge clk_mac);
    foreach (rx_sent[i]) begin
      if (rx_sent[i].flushes == rx_flushes) begin
        $error("rx frame %0d never reached the core", rx_sent[i].id);
        errors++;
      end
    end
    foreach (tx_sent[i]) begin
      if (tx_sent[i].flushes == tx_flushes) begin
        $error("tx frame %0d never reached the MAC", tx_sent[i].id);
        errors++;
      end
    end
    if (rx_starts_in_reset != 0) begin
      $error("%0d rx frames started while the core was in reset", rx_starts_in_reset);
      errors++;
    end

    $display("tx frames %0d, rx frames %0d with %0d runts (%0d oversize sent), rx frames cut %0d, flushes tx %0d rx %0d",
             tx_frames, rx_frames, runts, rx_oversize_sent, rx_cut, tx_flushes, rx_flushes);
    if (errors == 0 && tx_frames > 500 && rx_frames > 500 && runts > 20) begin
      $display("MAC PORT TEST PASS");
    end else begin
      $display("MAC PORT TEST FAIL (%0d errors)", errors);
      $fatal(1, "mac port test failed");
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "watchdog expired");
  end

endmodule
