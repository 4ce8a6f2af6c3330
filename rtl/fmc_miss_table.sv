module fmc_miss_table
  import fmc_pkg::*;
#(
  parameter int MISS_ENTRIES = 48
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       host_flush,

  input  logic [15:0]                cfg_tick_period,
  input  logic [7:0]                 cfg_timeout,

  // lookup and updates, pipeline cycle 2; the line is that of the operation in cycle 1
  input  logic [LINE_BITS-1:0]       lookup_line,
  output logic                       match_valid,
  output logic                       candidate_valid,
  output logic [ENTRY_BITS-1:0]      candidate_entry,
  output logic [GENERATION_BITS-1:0] candidate_generation,
  input  logic                       alloc_valid,
  input  logic                       alloc_write,
  input  logic                       alloc_open,
  input  logic                       push_valid,
  input  logic                       push_to_match,
  input  logic [HOST_TAG_BITS-1:0]   push_tag,
  input  logic                       close_valid,
  input  logic                       release_valid,
  input  logic                       walk_start,

  // entry of the operation in cycle 1, and its state in cycle 2
  input  logic [ENTRY_BITS-1:0]      line_entry,
  output logic [LINE_BITS-1:0]       entry_line,
  output logic                       probe_in_use,
  output logic                       probe_write,
  output logic                       probe_open,
  output logic                       probe_expired,
  output logic [GENERATION_BITS-1:0] probe_generation,
  output logic                       probe_waiters,

  // host tag of a store, read in cycle 1
  input  logic                       state_read_en,
  input  logic [ENTRY_BITS-1:0]      state_read_entry,
  output logic [HOST_TAG_BITS-1:0]   state_read_tag,

  output logic [6:0]                 free_entries,
  output logic [6:0]                 free_records,

  output logic                       expire_valid,
  output logic [ENTRY_BITS-1:0]      expire_entry,
  output logic [GENERATION_BITS-1:0] expire_generation,
  output logic                       expire_write,

  // waiter list walk for an answer
  output logic                       walk_busy,
  output logic                       walk_wait,
  output logic                       walk_valid,
  output logic [HOST_TAG_BITS-1:0]   walk_tag,
  output logic                       walk_last,
  input  logic                       walk_ready,

  // parser
  input  logic [ENTRY_BITS-1:0]      check_entry,
  output logic                       check_open_or_closed,
  output logic                       check_arrived,
  output logic [GENERATION_BITS-1:0] check_generation,
  output logic [LINE_BITS-1:0]       check_line,
  output logic                       check_write,
  input  logic                       arrived_valid,
  input  logic [ENTRY_BITS-1:0]      arrived_entry
);

  logic [LINE_BITS-1:0]       line_q [MISS_ENTRIES];
  logic [GENERATION_BITS-1:0] generation_q [MISS_ENTRIES];
  logic [RECORD_BITS-1:0]     head_q [MISS_ENTRIES];
  logic [6:0]                 count_q [MISS_ENTRIES];
  logic [7:0]                 remaining_q [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0]    in_use_q;
  logic [MISS_ENTRIES-1:0]    open_read_q;
  logic [MISS_ENTRIES-1:0]    write_q;
  logic [MISS_ENTRIES-1:0]    arrived_q;
  logic [LINE_BITS-1:0]       lookup_q;
  logic [MISS_ENTRIES-1:0]    match;
  logic [MISS_ENTRIES-1:0]    line_equal_q;
  logic [MISS_ENTRIES-1:0]    rewritten_q;
  logic                       same_line_q;
  logic [MISS_ENTRIES-1:0]    expired_q;
  logic [MISS_ENTRIES-1:0]    candidate_onehot;
  logic [64*16-1:0]           expire_fields;
  logic [16:0]                expire_lowest;
  logic [MISS_ENTRIES-1:0]    probe_onehot_q;
  logic [MISS_ENTRIES-1:0]    arrived_onehot;

  logic [ENTRY_BITS-1:0] candidate_q;
  logic                  candidate_valid_q;
  logic [ENTRY_BITS-1:0] candidate_pick;
  logic                  candidate_pick_valid;

  logic [RECORDS-1:0]     record_free_q;
  logic [RECORDS*16-1:0]  record_fields;
  logic [RECORD_BITS-1:0] free_record;
  logic [RECORD_BITS-1:0] match_head;
  logic [6:0]             free_entries_q;
  logic [6:0]             free_records_q;
  logic [6:0]             free_records_kept;

  logic                   push_write_q;
  logic [RECORD_BITS-1:0] push_record_q;
  logic [RECORD_BITS-1:0] push_next_q;
  logic [HOST_TAG_BITS-1:0] push_tag_q;

  logic                     state_write_q;
  logic [ENTRY_BITS-1:0]    state_entry_q;
  logic [HOST_TAG_BITS-1:0] state_tag_q;
  logic [27:0]              state_rdata;

  logic [15:0] tick_left_q;
  logic        tick;

  logic [6:0]             walk_left_q;
  logic [RECORD_BITS-1:0] walk_next_q;
  logic                   walk_read;
  logic                   walk_read_q;
  logic                   walk_read_last_q;
  logic [RECORD_BITS-1:0] walk_address;
  logic [RECORD_BITS-1:0] walk_pointer;
  logic                   walk_room;
  logic [1:0]             buffer_valid_q;
  logic [HOST_TAG_BITS-1:0] buffer_tag_q [2];
  logic [1:0]             buffer_last_q;
  logic [1:0]             buffer_count;
  logic                   buffer_pop;

  logic                   waiter_ce;
  logic [RECORD_BITS-1:0] waiter_address;
  logic [27:0]            waiter_rdata;

  logic [RECORD_BITS-1:0] probe_head;
  logic [6:0]             probe_count;

  // Lowest set bit of a vector of up to 64 and the fields that go with it, found by a tree of two-way
  // choices, so that the depth grows with the logarithm of the width and not with the width.
  function automatic logic [16:0] lowest_of(input logic [63:0] bits, input logic [64*16-1:0] fields);
    logic [63:0] found;
    logic [15:0] choice [64];
    for (int i = 0; i < 64; i++) begin
      found[i] = bits[i];
      choice[i] = fields[16 * i +: 16];
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        choice[i] = found[2 * i] ? choice[2 * i] : choice[2 * i + 1];
        found[i] = found[2 * i] || found[2 * i + 1];
      end
    end
    return {found[0], choice[0]};
  endfunction

  // cam compare, only open read entries take part
  // The lines are compared in cycle 1 and registered, so that cycle 2 only qualifies the result. The
  // candidate's address register is rewritten at that edge with the line then in cycle 2, so for it the
  // result is whether the two lookups are of one line. The table keeps its own copy of the cycle 2 line
  // for the address registers, which would otherwise load the pipeline's.
  always_ff @(posedge clk) begin
    lookup_q <= lookup_line;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      line_equal_q[i] <= line_q[i] == lookup_line;
    end
    rewritten_q <= candidate_onehot;
    same_line_q <= lookup_line == lookup_q;
  end

  always_comb begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      match[i] = open_read_q[i] && (rewritten_q[i] ? same_line_q : line_equal_q[i]);
    end
  end

  assign match_valid = |match;

  always_comb begin
    match_head = '0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      match_head = match_head | ({RECORD_BITS{match[i]}} & head_q[i]);
    end
  end

  // next candidate, chosen a cycle ahead from the free entries other than the current one
  always_comb begin
    candidate_pick = '0;
    candidate_pick_valid = 1'b0;
    for (int i = MISS_ENTRIES - 1; i >= 0; i--) begin
      if (!in_use_q[i] && !(candidate_valid_q && candidate_q == ENTRY_BITS'(i))) begin
        candidate_pick = ENTRY_BITS'(i);
        candidate_pick_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_q <= '0;
      candidate_valid_q <= 1'b0;
    end else if (alloc_valid || !candidate_valid_q) begin
      candidate_q <= candidate_pick;
      candidate_valid_q <= candidate_pick_valid;
    end
  end

  assign candidate_valid = candidate_valid_q;
  assign candidate_entry = candidate_q;

  always_comb begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      candidate_onehot[i] = candidate_valid_q && candidate_q == ENTRY_BITS'(i);
      arrived_onehot[i] = arrived_valid && arrived_entry == ENTRY_BITS'(i);
    end
  end

  // the entry probed in cycle 2 is the one of cycle 1, decoded a cycle ahead
  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      probe_onehot_q[i] <= line_entry == ENTRY_BITS'(i);
    end
  end

  // lowest free waiter record
  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      record_fields[16 * r +: 16] = 16'(r);
    end
  end

  assign free_record = RECORD_BITS'(lowest_of(record_free_q, record_fields));

  // tick of the entry timers
  assign tick = tick_left_q == 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_left_q <= 16'd0;
    end else if (tick) begin
      tick_left_q <= cfg_tick_period == 16'd0 ? 16'd0 : cfg_tick_period - 16'd1;
    end else begin
      tick_left_q <= tick_left_q - 16'd1;
    end
  end

  // entries
  // Allocation and pushes are decided late in cycle 2, so every other update is made beside them and
  // they only select at the end. An entry is never allocated in a cycle that releases one or flushes
  // the host port, since only a request allocates and a request is dropped at a host port reset.
  for (genvar i = 0; i < MISS_ENTRIES; i++) begin : g_entry
    logic                 line_clk;
    logic [LINE_BITS-1:0] line_bits;
    logic                 allocate;
    logic                 release_now;
    logic                 push_here;
    logic                 open_kept;
    logic                 arrived_kept;
    logic                 decrement;
    logic [7:0]           remaining_kept;
    logic                 expired_kept;
    logic [6:0]           count_kept;
    logic [6:0]           count_pushed;

    assign allocate = alloc_valid && candidate_onehot[i];
    assign release_now = release_valid && probe_onehot_q[i];
    assign push_here = push_valid && (push_to_match ? match[i] : candidate_onehot[i]);

    // the candidate's address is written every cycle, so only its valid bit waits for the decision
    fmc_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (candidate_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_bits <= lookup_q;
    end

    assign line_q[i] = line_bits;

    // updates other than an allocation
    assign open_kept = open_read_q[i] && !release_now && !(close_valid && match[i]) && !host_flush;
    assign arrived_kept = !release_now && (arrived_q[i] || (arrived_onehot[i] && in_use_q[i]));
    assign decrement = tick && in_use_q[i] && !arrived_q[i] && remaining_q[i] != 8'd0 && !release_now;
    assign remaining_kept = decrement ? remaining_q[i] - 8'd1 : remaining_q[i];
    // an entry has expired while it is in use, without its response and with no time left; the issue
    // decision waits on that, so it is a register of its own, made from the next values of the three
    assign expired_kept = in_use_q[i] && !release_now && !arrived_q[i] && !arrived_onehot[i]
      && remaining_q[i] == (decrement ? 8'd1 : 8'd0);
    assign count_kept = release_now || host_flush ? 7'd0 : count_q[i];
    assign count_pushed = count_q[i] + 7'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_use_q[i] <= 1'b0;
        open_read_q[i] <= 1'b0;
        write_q[i] <= 1'b0;
        arrived_q[i] <= 1'b0;
        generation_q[i] <= '0;
        count_q[i] <= '0;
        head_q[i] <= '0;
        remaining_q[i] <= '0;
        expired_q[i] <= 1'b0;
      end else begin
        in_use_q[i] <= allocate || (in_use_q[i] && !release_now);
        open_read_q[i] <= allocate ? alloc_open && !alloc_write : open_kept;
        write_q[i] <= allocate ? alloc_write : write_q[i] && !release_now;
        arrived_q[i] <= !allocate && arrived_kept;
        remaining_q[i] <= allocate ? cfg_timeout : remaining_kept;
        expired_q[i] <= allocate ? cfg_timeout == 8'd0 : expired_kept;
        if (release_now) begin
          generation_q[i] <= generation_q[i] + 1'b1;
        end

        // waiter list; a store's own answer counts as its one waiter
        count_q[i] <= allocate ? 7'd1 : push_here ? count_pushed : count_kept;
        if (push_here) begin
          head_q[i] <= free_record;
        end
      end
    end
  end

  // entry reads
  always_comb begin
    entry_line = '0;
    probe_in_use = 1'b0;
    probe_write = 1'b0;
    probe_open = 1'b0;
    probe_expired = 1'b0;
    probe_generation = '0;
    probe_head = '0;
    probe_count = '0;
    check_open_or_closed = 1'b0;
    check_arrived = 1'b0;
    check_generation = '0;
    check_line = '0;
    check_write = 1'b0;
    candidate_generation = '0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (line_entry == ENTRY_BITS'(i)) begin
        entry_line = line_q[i];
      end
      if (probe_onehot_q[i]) begin
        probe_in_use = in_use_q[i];
        probe_write = write_q[i];
        probe_open = open_read_q[i];
        probe_expired = expired_q[i];
        probe_generation = generation_q[i];
        probe_head = head_q[i];
        probe_count = count_q[i];
      end
      if (check_entry == ENTRY_BITS'(i)) begin
        check_open_or_closed = in_use_q[i];
        check_arrived = arrived_q[i];
        check_generation = generation_q[i];
        check_line = line_q[i];
        check_write = write_q[i];
      end
      if (candidate_q == ENTRY_BITS'(i)) begin
        candidate_generation = generation_q[i];
      end
    end
  end

  assign probe_waiters = probe_count != 7'd0;

  // expiry request, lowest expired entry first
  always_comb begin
    expire_fields = '0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      expire_fields[16 * i +: 16] = 16'({write_q[i], generation_q[i], ENTRY_BITS'(i)});
    end
  end

  assign expire_lowest = lowest_of(64'(expired_q), expire_fields);
  assign expire_valid = expire_lowest[16];
  assign expire_write = expire_lowest[ENTRY_BITS + GENERATION_BITS];
  assign expire_generation = expire_lowest[ENTRY_BITS +: GENERATION_BITS];
  assign expire_entry = expire_lowest[ENTRY_BITS-1:0];

  // free counts for the reservations at issue; the late allocate, release and push select the result
  assign free_records_kept = free_records_q + 7'(walk_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries_q <= 7'(MISS_ENTRIES);
    end else begin
      case ({alloc_valid, release_valid})
        2'b10: free_entries_q <= free_entries_q - 7'd1;
        2'b01: free_entries_q <= free_entries_q + 7'd1;
        default: free_entries_q <= free_entries_q;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || host_flush) begin
      record_free_q <= '1;
      free_records_q <= 7'(RECORDS);
    end else begin
      free_records_q <= push_valid ? free_records_kept - 7'd1 : free_records_kept;
      for (int r = 0; r < RECORDS; r++) begin
        if (push_valid && free_record == RECORD_BITS'(r)) begin
          record_free_q[r] <= 1'b0;
        end else if (walk_read && walk_address == RECORD_BITS'(r)) begin
          record_free_q[r] <= 1'b1;
        end
      end
    end
  end

  assign free_entries = free_entries_q;
  assign free_records = free_records_q;

  // waiter record write in cycle 3, with the old head as next pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_write_q <= 1'b0;
    end else begin
      push_write_q <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      push_record_q <= free_record;
      push_next_q <= push_to_match ? match_head : free_record;
      push_tag_q <= push_tag;
    end
  end

  // list walk: the walk reads one record in any cycle without a push
  assign walk_pointer = walk_read_q ? waiter_rdata[HOST_TAG_BITS +: RECORD_BITS] : walk_next_q;
  assign walk_address = walk_pointer;
  assign buffer_count = 2'(buffer_valid_q[0]) + 2'(buffer_valid_q[1]);
  assign walk_room = buffer_count + 2'(walk_read_q) < 2'd2;
  assign walk_read = walk_left_q != 7'd0 && walk_room && !push_write_q;
  assign walk_wait = walk_left_q != 7'd0 && walk_room && push_write_q;
  assign buffer_pop = walk_ready && buffer_valid_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n || host_flush) begin
      walk_left_q <= '0;
      walk_read_q <= 1'b0;
      walk_read_last_q <= 1'b0;
    end else begin
      walk_read_q <= walk_read;
      walk_read_last_q <= walk_left_q == 7'd1;
      if (walk_start) begin
        walk_left_q <= probe_count;
      end else if (walk_read) begin
        walk_left_q <= walk_left_q - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_next_q <= probe_head;
    end else if (walk_read_q) begin
      walk_next_q <= walk_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || host_flush) begin
      buffer_valid_q <= '0;
      buffer_last_q <= '0;
    end else begin
      if (buffer_pop) begin
        buffer_valid_q[0] <= buffer_valid_q[1];
        buffer_last_q[0] <= buffer_last_q[1];
        buffer_tag_q[0] <= buffer_tag_q[1];
        buffer_valid_q[1] <= 1'b0;
      end
      if (walk_read_q) begin
        if (buffer_pop ? !buffer_valid_q[1] : !buffer_valid_q[0]) begin
          buffer_valid_q[0] <= 1'b1;
          buffer_last_q[0] <= walk_read_last_q;
          buffer_tag_q[0] <= waiter_rdata[HOST_TAG_BITS-1:0];
        end else begin
          buffer_valid_q[1] <= 1'b1;
          buffer_last_q[1] <= walk_read_last_q;
          buffer_tag_q[1] <= waiter_rdata[HOST_TAG_BITS-1:0];
        end
      end
    end
  end

  assign walk_valid = buffer_valid_q[0];
  assign walk_tag = buffer_tag_q[0];
  assign walk_last = buffer_last_q[0];
  assign walk_busy = walk_left_q != 7'd0 || walk_read_q || buffer_valid_q != 2'b00;

  // waiter records
  assign waiter_ce = push_write_q || walk_read;
  assign waiter_address = push_write_q ? push_record_q : walk_address;

  fmc_sram_64x28 u_waiter_ram (
    .clk   (clk),
    .ce    (waiter_ce),
    .we    (push_write_q),
    .addr  (waiter_address),
    .wdata ({14'd0, push_next_q, push_tag_q}),
    .rdata (waiter_rdata)
  );

  // host tag of a write entry, written in cycle 3 of its store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_write_q <= 1'b0;
    end else begin
      state_write_q <= alloc_valid && alloc_write;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid && alloc_write) begin
      state_entry_q <= candidate_q;
      state_tag_q <= push_tag;
    end
  end

  fmc_sram_64x28 u_state_ram (
    .clk   (clk),
    .ce    (state_write_q || state_read_en),
    .we    (state_write_q),
    .addr  (state_write_q ? state_entry_q : state_read_entry),
    .wdata ({20'd0, state_tag_q}),
    .rdata (state_rdata)
  );

  assign state_read_tag = state_rdata[HOST_TAG_BITS-1:0];

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(alloc_valid && !candidate_valid_q));
      assert (!(state_write_q && state_read_en));
      assert (!(walk_start && walk_busy));
      assert (!(push_valid && free_records_q == 7'd0));
      assert (!(push_valid && push_to_match && !match_valid));
      assert ((match & (match - 1'b1)) == '0);
      assert (!(release_valid && alloc_valid));
      assert (!((alloc_valid || push_valid) && (release_valid || host_flush)));
      assert (!(release_valid && !probe_in_use));

      // one response a use, and every answer releases its entry, so no use is answered twice
      assert ((arrived_onehot & in_use_q & arrived_q) == '0);
      assert (!(walk_start && !release_valid));

      // registered forms agree with what they stand for
      for (int i = 0; i < MISS_ENTRIES; i++) begin
        assert (expired_q[i] == (in_use_q[i] && !arrived_q[i] && remaining_q[i] == 8'd0));
        assert (match[i] == (open_read_q[i] && line_q[i] == lookup_q));
      end
    end
  end

endmodule
