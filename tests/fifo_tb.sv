`timescale 1ps/1ps

module fifo_tb;

  localparam int SIDE_WIDTH = 8;
  localparam logic [1:0] RUN     = 2'b00;
  localparam logic [1:0] FLUSH   = 2'b01;
  localparam logic [1:0] CLEARED = 2'b11;

  int unsigned wr_period = 1000;
  int unsigned rd_period = 1111;
  int unsigned jitter_percent = 3;
  int unsigned random_resets = 60;
  int unsigned seed = 1;
  int unsigned errors = 0;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_rst_raw_n = 1'b0;
  logic rd_rst_raw_n = 1'b0;
  logic wr_rst_n;
  logic rd_rst_n;
  time  wr_reset_since = 0;
  time  rd_reset_since = 0;

  logic                  wr_run;
  logic                  wr_flushing;
  logic [6:0]            wr_free;
  logic                  wr_en = 1'b0;
  logic [127:0]          wr_data = '0;
  logic [SIDE_WIDTH-1:0] wr_side = '0;
  logic                  wr_end = 1'b0;
  logic                  wr_rewind = 1'b0;
  logic                  rd_run;
  logic                  rd_flushing;
  logic                  rd_avail;
  logic                  rd_en;
  logic                  rd_end;
  logic [127:0]          rd_data;
  logic [SIDE_WIDTH-1:0] rd_side;

  // clocks with a little jitter so the two edges sweep across each other
  function automatic int unsigned half_period(input int unsigned period);
    int unsigned spread;
    spread = period * jitter_percent / 100;
    return period / 2 - spread / 2 + $urandom_range(spread);
  endfunction

  initial begin
    #($urandom_range(wr_period));
    forever begin
      #(half_period(wr_period));
      wr_clk = ~wr_clk;
    end
  end

  initial begin
    #($urandom_range(rd_period));
    forever begin
      #(half_period(rd_period));
      rd_clk = ~rd_clk;
    end
  end

  fmc_reset_sync u_wr_reset (
    .clk         (wr_clk),
    .rst_async_n (wr_rst_raw_n),
    .scan_mode   (1'b0),
    .rst_n       (wr_rst_n)
  );

  fmc_reset_sync u_rd_reset (
    .clk         (rd_clk),
    .rst_async_n (rd_rst_raw_n),
    .scan_mode   (1'b0),
    .rst_n       (rd_rst_n)
  );

  fmc_async_fifo #(.SIDE_WIDTH(SIDE_WIDTH)) dut (
    .wr_clk      (wr_clk),
    .wr_rst_n    (wr_rst_n),
    .wr_run      (wr_run),
    .wr_flushing (wr_flushing),
    .wr_free     (wr_free),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .wr_side     (wr_side),
    .wr_end      (wr_end),
    .wr_rewind   (wr_rewind),
    .rd_clk      (rd_clk),
    .rd_rst_n    (rd_rst_n),
    .rd_run      (rd_run),
    .rd_flushing (rd_flushing),
    .rd_avail    (rd_avail),
    .rd_en       (rd_en),
    .rd_end      (rd_end),
    .rd_data     (rd_data),
    .rd_side     (rd_side)
  );

  function automatic logic [127:0] beat_data(input int unsigned number, input int unsigned beat, input int unsigned length);
    logic [63:0] mix;
    mix = {number, ~number} * 64'h5851f42d4c957f2d + 64'(beat) * 64'h14057b7ef767814f;
    return {number[31:0], beat[7:0], length[7:0], 16'h5a5a, mix};
  endfunction

  function automatic logic [SIDE_WIDTH-1:0] beat_side(input int unsigned number, input int unsigned beat, input int unsigned length);
    return {beat == length - 1, number[6:0] ^ beat[6:0]};
  endfunction

  function automatic int unsigned ones(input logic [6:0] value);
    int unsigned count;
    count = 0;
    for (int i = 0; i < 7; i++) begin
      count += value[i];
    end
    return count;
  endfunction

  // bookkeeping shared by both agents
  int unsigned published_length [int unsigned];
  longint unsigned published_wr_clears [int unsigned];
  longint unsigned published_rd_clears [int unsigned];
  int unsigned published_order [$];
  longint unsigned wr_clears = 0;
  longint unsigned rd_clears = 0;
  int unsigned next_number = 1;
  int unsigned last_received = 0;
  int unsigned last_completed = 0;
  int unsigned received = 0;
  int unsigned dropped = 0;
  int unsigned rewinds = 0;
  int unsigned cuts = 0;
  int unsigned abandoned = 0;
  int unsigned full_cycles = 0;
  int unsigned flush_waits = 0;
  int unsigned max_transfers_waiting = 0;

  // knobs for the scenarios
  int unsigned forced_length = 0;
  bit writer_hold = 1'b0;
  bit reader_hold = 1'b0;
  int unsigned write_percent = 70;
  int unsigned read_percent = 70;
  bit checks_on = 1'b0;
  event write_started;
  event read_started;
  int unsigned read_started_number;

  // writer agent
  bit          w_active = 1'b0;
  int unsigned w_number;
  int unsigned w_length;
  int unsigned w_beat;
  bit          fired;

  function automatic int unsigned pick_length();
    int unsigned roll;
    if (forced_length != 0) begin
      return forced_length;
    end
    roll = $urandom_range(99);
    if (roll < 70) begin
      return $urandom_range(1, 4);
    end
    if (roll < 95) begin
      return $urandom_range(5, 16);
    end
    return $urandom_range(17, 32);
  endfunction

  task automatic drive_beat();
    wr_en   <= 1'b1;
    wr_data <= beat_data(w_number, w_beat, w_length);
    wr_side <= beat_side(w_number, w_beat, w_length);
    wr_end  <= (w_beat == w_length - 1);
  endtask

  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      if (w_active) begin
        cuts++;
      end
      w_active  = 1'b0;
      wr_en     <= 1'b0;
      wr_end    <= 1'b0;
      wr_rewind <= 1'b0;
    end else begin
      fired = wr_en && wr_run;
      if (wr_rewind && wr_run) begin
        rewinds++;
      end
      if (fired) begin
        if (w_beat == 0) begin
          -> write_started;
        end
        if (wr_end) begin
          published_length[w_number] = w_length;
          published_wr_clears[w_number] = wr_clears;
          published_rd_clears[w_number] = rd_clears;
          published_order.push_back(w_number);
          w_active = 1'b0;
        end else begin
          w_beat++;
        end
      end
      if (w_active && !wr_run) begin
        cuts++;
        w_active = 1'b0;
      end
      wr_en     <= 1'b0;
      wr_end    <= 1'b0;
      wr_rewind <= 1'b0;
      if (w_active && ($urandom_range(199) == 0)) begin
        wr_rewind <= 1'b1;
        w_active = 1'b0;
      end
      if (w_active) begin
        if ($urandom_range(99) < write_percent) begin
          drive_beat();
        end
      end else if (wr_run && !writer_hold && ($urandom_range(99) < write_percent)) begin
        w_length = pick_length();
        if (wr_free >= 7'(w_length + 32'(fired))) begin
          w_number = next_number;
          next_number++;
          w_beat = 0;
          w_active = 1'b1;
          drive_beat();
        end
      end
      if (wr_free == 7'd0) begin
        full_cycles++;
      end
    end
  end

  // reader agent, decided like a real consumer from the beat on rd_data
  logic        r_arriving = 1'b0;
  logic        r_more = 1'b0;
  logic        r_want = 1'b0;
  logic        r_hold = 1'b0;
  logic        r_active;
  int unsigned r_number;
  int unsigned r_length;
  int unsigned r_beat;
  bit          r_valid_transfer = 1'b0;

  assign r_active = r_arriving ? !rd_side[SIDE_WIDTH-1] : r_more;
  assign rd_en    = rd_rst_n && r_want && !r_hold && (r_active || rd_avail);
  assign rd_end   = r_arriving && rd_side[SIDE_WIDTH-1];

  task automatic check_start(input int unsigned number, input int unsigned length);
    int unsigned skipped;
    if (!published_length.exists(number)) begin
      $error("transfer %0d read but never published", number);
      errors++;
      return;
    end
    if (number <= last_received) begin
      $error("transfer %0d read after %0d", number, last_received);
      errors++;
    end
    if (published_length[number] != length) begin
      $error("transfer %0d has length %0d, published %0d", number, length, published_length[number]);
      errors++;
    end
    if (published_rd_clears[number] != rd_clears) begin
      $error("transfer %0d was published before the read end cleared and is still read", number);
      errors++;
    end
    while (published_order.size() != 0 && published_order[0] < number) begin
      skipped = published_order.pop_front();
      if (published_wr_clears[skipped] == wr_clears && published_rd_clears[skipped] == rd_clears) begin
        $error("transfer %0d lost without a flush", skipped);
        errors++;
      end
      dropped++;
    end
    if (published_order.size() != 0 && published_order[0] == number) begin
      void'(published_order.pop_front());
    end
    last_received = number;
  endtask

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      if (r_valid_transfer) begin
        abandoned++;
      end
      r_valid_transfer = 1'b0;
      r_arriving <= 1'b0;
      r_more     <= 1'b0;
      r_want     <= 1'b0;
    end else begin
      if (r_arriving) begin
        if (r_beat == 0) begin
          r_number = rd_data[127:96];
          r_length = 32'(rd_data[87:80]);
          r_valid_transfer = 1'b1;
          read_started_number = r_number;
          -> read_started;
          check_start(r_number, r_length);
        end
        if (rd_data !== beat_data(r_number, r_beat, r_length) || rd_side !== beat_side(r_number, r_beat, r_length)) begin
          $error("transfer %0d beat %0d: data %h side %h", r_number, r_beat, rd_data, rd_side);
          errors++;
        end
        if (rd_side[SIDE_WIDTH-1]) begin
          received++;
          last_completed = r_number;
          r_valid_transfer = 1'b0;
        end
      end
      if (rd_en) begin
        r_beat = r_active ? r_beat + 1 : 0;
      end
      r_arriving <= rd_en;
      r_more     <= r_active && !rd_en;
      r_want     <= ($urandom_range(99) < read_percent);
      r_hold     <= reader_hold;
    end
  end

  // flush and crossing checks
  logic [1:0] wr_state_before;
  logic [1:0] rd_state_before;
  logic [6:0] wr_gray_before;
  logic [6:0] rd_gray_before;

  always @(negedge wr_rst_raw_n) begin
    wr_reset_since = $time;
  end

  always @(negedge rd_rst_raw_n) begin
    rd_reset_since = $time;
  end

  always @(posedge wr_clk) begin
    if (checks_on) begin
      assert (ones({5'd0, dut.wr_state ^ wr_state_before}) <= 1)
        else begin
          $error("write state stepped %b to %b", wr_state_before, dut.wr_state);
          errors++;
        end
      assert (ones(dut.wr_count_gray ^ wr_gray_before) <= 1 || (wr_state_before == FLUSH && dut.wr_count_gray == 7'd0))
        else begin
          $error("wr_count_gray stepped %b to %b in state %b", wr_gray_before, dut.wr_count_gray, wr_state_before);
          errors++;
        end
      if (wr_run && !rd_rst_raw_n && ($time - rd_reset_since > rd_period * 2 + wr_period * 3)) begin
        $error("write end runs while the read domain is in reset");
        errors++;
      end
      if (wr_run && !wr_rst_n) begin
        $error("write end runs in its own reset");
        errors++;
      end
    end
    if (dut.wr_state == CLEARED) begin
      wr_clears++;
    end
    wr_state_before = dut.wr_state;
    wr_gray_before  = dut.wr_count_gray;
  end

  always @(posedge rd_clk) begin
    if (checks_on) begin
      assert (ones({5'd0, dut.rd_state ^ rd_state_before}) <= 1)
        else begin
          $error("read state stepped %b to %b", rd_state_before, dut.rd_state);
          errors++;
        end
      assert (ones(dut.rd_count_gray ^ rd_gray_before) <= 1 || (rd_state_before == FLUSH && dut.rd_count_gray == 7'd0))
        else begin
          $error("rd_count_gray stepped %b to %b in state %b", rd_gray_before, dut.rd_count_gray, rd_state_before);
          errors++;
        end
      if (rd_avail && !wr_rst_raw_n && ($time - wr_reset_since > wr_period * 2 + rd_period * 3)) begin
        $error("read end offers a transfer while the write domain is in reset");
        errors++;
      end
      if (dut.rd_state == FLUSH && dut.rd_in_transfer) begin
        flush_waits++;
      end
    end
    if (dut.rd_state == CLEARED) begin
      rd_clears++;
    end
    if (published_order.size() > max_transfers_waiting) begin
      max_transfers_waiting = published_order.size();
    end
    rd_state_before = dut.rd_state;
    rd_gray_before  = dut.rd_count_gray;
  end

  // scenario helpers
  time restart_most = 0;

  task automatic reset_ends(input int which, input time length);
    time released;
    if (which != 2) begin
      wr_rst_raw_n = 1'b0;
    end
    if (which != 1) begin
      rd_rst_raw_n = 1'b0;
    end
    #(length);
    wr_rst_raw_n = 1'b1;
    rd_rst_raw_n = 1'b1;
    released = $time;
    // the restart is timed only where no started read holds the flush open
    fork
      begin
        bit held;
        held = reader_hold || dut.rd_in_transfer;
        while (!(wr_run && rd_run)) begin
          @(posedge rd_clk);
          held = held || dut.rd_in_transfer;
        end
        if (!held && $time - released > restart_most) begin
          restart_most = $time - released;
        end
      end
    join_none
  endtask

  task automatic expect_progress(input string what);
    int unsigned start;
    int unsigned waited;
    start = received;
    waited = 0;
    while (received < start + 4 && waited < 20000) begin
      @(posedge rd_clk);
      waited++;
    end
    if (received < start + 4) begin
      $error("no transfers after %s (wr %b rd %b)", what, dut.wr_state, dut.rd_state);
      errors++;
    end
  endtask

  function automatic time reset_length(input int which, input bit long_reset);
    int unsigned period;
    period = (which == 2) ? rd_period : wr_period;
    if (long_reset) begin
      return time'(period) * 150;
    end
    return time'($urandom_range(1, period));
  endfunction

  initial begin
    int unsigned offset;
    int unsigned which;
    int unsigned held_number;
    bit long_reset;
    string name;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("wr_ps=%d", wr_period));
    void'($value$plusargs("rd_ps=%d", rd_period));
    void'($value$plusargs("resets=%d", random_resets));
    void'($urandom(seed));

    // power-up reset, both ends
    #(time'(wr_period) * 4 + time'(rd_period) * 4);
    wr_rst_raw_n = 1'b1;
    rd_rst_raw_n = 1'b1;
    repeat (4) @(posedge wr_clk);
    checks_on = 1'b1;
    expect_progress("power-up");

    // each end alone and both, swept across the cycles of an eight-beat transfer
    for (int unsigned round = 0; round < 2; round++) begin
      long_reset = (round == 1);
      for (which = 1; which <= 3; which++) begin
        for (offset = 0; offset < 28; offset++) begin
          forced_length = 8;
          do begin
            @(write_started);
          end while (w_length != 8);
          repeat (offset) @(posedge wr_clk);
          #($urandom_range(wr_period));
          reset_ends(which, reset_length(which, long_reset));
          name = $sformatf("reset %0d at offset %0d", which, offset);
          expect_progress(name);
        end
      end
    end

    // the reader holds a started transfer across the write end's reset
    for (int unsigned round = 0; round < 4; round++) begin
      forced_length = 8;
      do begin
        @(read_started);
      end while (r_length < 4);
      reader_hold = 1'b1;
      held_number = read_started_number;
      reset_ends(1, (round % 2 == 1) ? time'(wr_period) * 150 : time'(wr_period) / 2);
      repeat (300) @(posedge rd_clk);
      if (dut.wr_state == RUN || dut.rd_state != FLUSH) begin
        $error("write end restarted while the reader held transfer %0d (wr %b rd %b)", held_number, dut.wr_state, dut.rd_state);
        errors++;
      end
      reader_hold = 1'b0;
      while (r_valid_transfer) begin
        @(posedge rd_clk);
      end
      if (last_completed != held_number) begin
        $error("held transfer %0d was not finished", held_number);
        errors++;
      end
      expect_progress("held read");
    end

    // random resets over random traffic, with slow and fast phases to fill and empty the rows
    forced_length = 0;
    for (int unsigned round = 0; round < random_resets; round++) begin
      write_percent = $urandom_range(20, 100);
      read_percent = $urandom_range(5, 100);
      repeat ($urandom_range(50, 3000)) @(posedge wr_clk);
      #($urandom_range(wr_period));
      which = $urandom_range(1, 3);
      reset_ends(which, reset_length(which, $urandom_range(3) == 0));
      write_percent = 70;
      read_percent = 70;
      expect_progress("random reset");
    end

    // drain; every transfer published since the last flush must arrive
    writer_hold = 1'b1;
    read_percent = 100;
    repeat (3000) @(posedge rd_clk);
    while (published_order.size() != 0) begin
      held_number = published_order.pop_front();
      if (published_wr_clears[held_number] == wr_clears && published_rd_clears[held_number] == rd_clears) begin
        $error("transfer %0d never arrived", held_number);
        errors++;
      end
    end

    $display("published %0d received %0d dropped %0d cut %0d rewound %0d abandoned %0d", next_number - 1, received, dropped, cuts, rewinds, abandoned);
    $display("cycles full %0d, flush waits on a started read %0d, most transfers waiting %0d", full_cycles, flush_waits, max_transfers_waiting);
    $display("both ends running again at most %0d ps after a reset ends (%0d cycles of the slower clock)", restart_most,
             restart_most / ((wr_period > rd_period) ? wr_period : rd_period) + 1);
    if (errors == 0 && received > 1000 && full_cycles > 0 && flush_waits > 0) begin
      $display("FIFO TEST PASS");
    end else begin
      $display("FIFO TEST FAIL (%0d errors)", errors);
      $fatal(1, "fifo test failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'd4_000_000_000);
    $fatal(1, "watchdog expired");
  end

endmodule
