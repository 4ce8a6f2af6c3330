module fmc_tag_pipe
  import fmc_pkg::*;
#(
  parameter int MISS_ENTRIES = 48
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // request and snoop FIFO core ends
  input  logic                       req_rd_flushing,
  input  logic                       req_rd_avail,
  output logic                       req_rd_en,
  output logic                       req_rd_end,
  input  logic [127:0]               req_rd_data,
  input  logic                       snp_rd_flushing,
  input  logic                       snp_rd_avail,
  output logic                       snp_rd_en,
  output logic                       snp_rd_end,
  input  logic [127:0]               snp_rd_data,

  output logic                       host_flush,
  input  logic                       cfg_active,

  // request frames
  output logic                       frame_valid,
  output logic                       frame_write,
  output logic [ENTRY_BITS-1:0]      frame_entry,
  output logic [GENERATION_BITS-1:0] frame_generation,
  output logic [LINE_BITS-1:0]       frame_line,
  output logic [1:0]                 frame_chunk,
  output logic [15:0]                frame_mask,
  output logic [127:0]               frame_data,
  input  logic [2:0]                 frame_space,

  // fill and write done notices
  input  logic                       fill_valid,
  input  logic [ENTRY_BITS-1:0]      fill_entry,
  input  logic [GENERATION_BITS-1:0] fill_generation,
  input  logic                       fill_error,
  output logic                       fill_pop,
  input  logic                       done_valid,
  input  logic [ENTRY_BITS-1:0]      done_entry,
  input  logic [GENERATION_BITS-1:0] done_generation,
  input  logic                       done_error,
  output logic                       done_pop,

  // miss table
  output logic [LINE_BITS-1:0]       lookup_line,
  input  logic                       match_valid,
  input  logic                       candidate_valid,
  input  logic [ENTRY_BITS-1:0]      candidate_entry,
  input  logic [GENERATION_BITS-1:0] candidate_generation,
  output logic                       alloc_valid,
  output logic                       alloc_write,
  output logic                       alloc_open,
  output logic                       push_valid,
  output logic                       push_to_match,
  output logic [HOST_TAG_BITS-1:0]   push_tag,
  output logic                       close_valid,
  output logic                       release_valid,
  output logic                       walk_start,
  output logic [ENTRY_BITS-1:0]      line_entry,
  input  logic [LINE_BITS-1:0]       entry_line,
  input  logic                       probe_in_use,
  input  logic                       probe_write,
  input  logic                       probe_open,
  input  logic                       probe_expired,
  input  logic [GENERATION_BITS-1:0] probe_generation,
  input  logic                       probe_waiters,
  output logic                       state_read_en,
  output logic [ENTRY_BITS-1:0]      state_read_entry,
  input  logic [HOST_TAG_BITS-1:0]   state_read_tag,
  input  logic [6:0]                 free_entries,
  input  logic [6:0]                 free_records,
  input  logic                       expire_valid,
  input  logic [ENTRY_BITS-1:0]      expire_entry,
  input  logic [GENERATION_BITS-1:0] expire_generation,
  input  logic                       expire_write,
  input  logic                       walk_busy,
  input  logic                       walk_wait,

  // data array
  output logic                       hit_valid,
  output logic [SET_BITS-1:0]        hit_set,
  output logic [1:0]                 hit_way,
  output logic [HOST_TAG_BITS-1:0]   hit_tag,
  output logic [SET_BITS-1:0]        exclude_set,
  input  logic [WAYS-1:0]            exclude_ways,
  output logic                       install_valid,
  output logic [SET_BITS-1:0]        install_set,
  output logic [1:0]                 install_way,
  output logic                       line_take,
  output logic                       line_done,
  output logic                       answer_valid,
  output logic                       answer_line,
  output logic                       single_valid,
  output logic [HOST_TAG_BITS-1:0]   single_tag,
  output logic [1:0]                 single_kind,
  output logic                       single_error,
  output logic                       hold_hits,
  input  logic [1:0]                 hit_count,
  input  logic [2:0]                 single_free,
  input  logic                       line_ready,
  input  logic                       answer_busy
);

  // issue state
  logic                host_flushing;
  logic                host_flushing_q;
  logic                sweeping_q;
  logic [SET_BITS-1:0] sweep_set_q;
  logic [1:0]          quiet_q;
  logic [6:0]          lfsr_q;
  logic [STAMP_BITS-1:0] snoops_executed_q;
  logic [STAMP_BITS-1:0] snoops_ahead;

  operation_t issue_op;
  logic       issue_tag_writer;
  logic       blocked;
  logic       fill_go;
  logic       done_go;
  logic       expire_go;
  logic       snoop_go;
  logic       request_go;
  logic       s1_request_q;
  logic       s1_single_q;
  logic       s1_fill_q;
  logic       s1_expire_q;
  logic       s2_request_q;
  logic       s2_single_q;
  logic       s2_fill_q;
  logic       s2_expire_q;
  logic [2:0] requests_ahead;
  logic [2:0] singles_ahead;
  logic [2:0] frames_ahead;
  logic       answer_ahead;
  logic       fill_ahead;
  logic       expire_ahead;
  logic       single_room;
  logic       single_room_request;

  // stage 1
  logic                       s1_valid;
  operation_t                 s1_op;
  logic [ENTRY_BITS-1:0]      s1_entry;
  logic [GENERATION_BITS-1:0] s1_generation;
  logic                       s1_error;
  logic                       s1_respond;
  logic [SET_BITS-1:0]        s1_set;
  request_header_t            header;
  logic                       s1_store;
  logic                       store_data_q;
  logic                       s1_request;
  logic [3:0]                 s1_snoop_q;
  logic [LINE_BITS-1:0]       s1_line;
  logic [HOST_TAG_BITS-1:0]   s1_tag;
  logic                       tag_read;
  logic [SET_BITS-1:0]        tag_read_set;

  // stage 2
  logic                       s2_valid;
  operation_t                 s2_op;
  logic [GENERATION_BITS-1:0] s2_generation;
  logic                       s2_error;
  logic                       s2_respond;
  logic [SET_BITS-1:0]        s2_set;
  logic [LINE_BITS-1:0]       s2_line;
  logic [HOST_TAG_BITS-1:0]   s2_tag;
  logic [1:0]                 s2_opcode;
  logic [1:0]                 s2_chunk;
  logic [15:0]                s2_mask;
  logic [STAMP_BITS-1:0]      s2_stamp;

  logic [63:0]     tag_word [2];
  way_entry_t      way [WAYS];
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] hit_ways;
  logic            any_hit;
  logic [1:0]      hit_index;
  logic [WAYS-1:0] free_ways;
  logic [WAYS-1:0] usable_ways;
  logic [1:0]      victim;

  logic live;
  logic request;
  logic load;
  logic store;
  logic reserved_opcode;
  logic snoop;
  logic fill;
  logic expire;
  logic done;
  logic sweep;
  logic fill_ok;
  logic expire_ok;
  logic done_ok;
  logic install;
  logic invalidate;
  logic load_miss;
  logic allocate_read;
  logic send_single;
  logic [HOST_TAG_BITS-1:0] next_single_tag;
  logic [1:0]               next_single_kind;
  logic                     next_single_error;
  logic [1:0]               write_way;
  way_entry_t               new_way;
  logic [63:0]              write_word;

  // stage 3
  logic                       s3_fill;
  logic                       s3_frame;
  logic                       s3_single;
  logic                       s3_answer;
  logic                       s3_answer_line;
  logic [1:0]                 s3_tag_we;
  logic [SET_BITS-1:0]        s3_tag_set;
  logic [63:0]                s3_tag_wdata;
  logic                       s3_frame_write;
  logic [ENTRY_BITS-1:0]      s3_frame_entry;
  logic [GENERATION_BITS-1:0] s3_frame_generation;
  logic [LINE_BITS-1:0]       s3_frame_line;
  logic [1:0]                 s3_frame_chunk;
  logic [15:0]                s3_frame_mask;
  logic [127:0]               s3_frame_data;
  logic                       frame_data_clk;
  logic [HOST_TAG_BITS-1:0]   s3_single_tag;
  logic [1:0]                 s3_single_kind;
  logic                       s3_single_error;

  // host port reset, seen as either host FIFO core end leaving RUN
  assign host_flushing = req_rd_flushing || snp_rd_flushing;
  assign host_flush = host_flushing && !host_flushing_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_flushing_q <= 1'b1;
    end else begin
      host_flushing_q <= host_flushing;
    end
  end

  // reservations against the operations already in the pipeline
  // The counts ahead are kept as thermometer codes (bit k set while more than k are ahead), so that
  // each room is a few comparisons with constants and no adder stands in front of the issue decision.
  function automatic logic [2:0] thermometer(input logic first, input logic second, input logic third);
    return {first && second && third, (first && second) || (first && third) || (second && third),
            first || second || third};
  endfunction

  // free >= need + ahead
  function automatic logic has_room(input logic [6:0] free, input int need, input logic [2:0] ahead);
    logic result;
    result = free >= 7'(need);
    for (int k = 0; k < 3; k++) begin
      result = result && (!ahead[k] || free >= 7'(need + k + 1));
    end
    return result;
  endfunction

  // kinds of the operations in cycles 1 and 2, decoded at issue and dropped with them at a host port
  // reset, so that the reservations start at registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_request_q <= 1'b0;
      s1_single_q <= 1'b0;
      s1_fill_q <= 1'b0;
      s1_expire_q <= 1'b0;
      s2_request_q <= 1'b0;
      s2_single_q <= 1'b0;
      s2_fill_q <= 1'b0;
      s2_expire_q <= 1'b0;
    end else begin
      s1_request_q <= issue_op == OP_REQUEST;
      s1_single_q <= issue_op inside {OP_REQUEST, OP_SNOOP, OP_DONE, OP_EXPIRE};
      s1_fill_q <= issue_op == OP_FILL;
      s1_expire_q <= issue_op == OP_EXPIRE;
      s2_request_q <= s1_request_q && !host_flush;
      s2_single_q <= s1_single_q && !(host_flush && s1_request_q);
      s2_fill_q <= s1_fill_q;
      s2_expire_q <= s1_expire_q;
    end
  end

  assign requests_ahead = thermometer(s1_request_q, s2_request_q, 1'b0);
  assign singles_ahead = thermometer(s1_single_q, s2_single_q, s3_single);
  assign frames_ahead = thermometer(s1_request_q, s2_request_q, s3_frame);

  assign fill_ahead = s1_fill_q || s2_fill_q || s3_fill;
  assign expire_ahead = s1_expire_q || s2_expire_q;
  assign answer_ahead = fill_ahead || expire_ahead || s3_answer || answer_busy || walk_busy;
  assign single_room = has_room(7'(single_free), 1, singles_ahead);
  assign single_room_request = has_room(7'(single_free), 2, singles_ahead);

  // issue, cycle 0
  assign blocked = quiet_q != 2'd0 || s1_store;
  assign fill_go = fill_valid && line_ready && !answer_ahead;
  assign done_go = done_valid && single_room;
  assign expire_go = expire_valid && !expire_ahead && (expire_write ? single_room : !answer_ahead);
  assign snoop_go = snp_rd_avail && !host_flushing && single_room;
  assign request_go = req_rd_avail && !host_flushing && !walk_wait
    && has_room(free_entries, 1, requests_ahead)
    && has_room(free_records, 1, requests_ahead)
    && has_room(7'(2'd3 - hit_count), 1, requests_ahead)
    && has_room(7'(frame_space), 1, frames_ahead)
    && single_room_request;

  always_comb begin
    issue_op = OP_NONE;
    if (sweeping_q) begin
      issue_op = OP_SWEEP;
    end else if (!blocked) begin
      if (fill_go) begin
        issue_op = OP_FILL;
      end else if (done_go) begin
        issue_op = OP_DONE;
      end else if (expire_go) begin
        issue_op = OP_EXPIRE;
      end else if (snoop_go) begin
        issue_op = OP_SNOOP;
      end else if (request_go) begin
        issue_op = OP_REQUEST;
      end
    end
  end

  assign issue_tag_writer = issue_op inside {OP_SWEEP, OP_FILL, OP_SNOOP};
  assign fill_pop = issue_op == OP_FILL;
  assign line_take = issue_op == OP_FILL;
  assign done_pop = issue_op == OP_DONE;
  assign snp_rd_en = issue_op == OP_SNOOP;
  assign hold_hits = fill_ahead;

  // a tag writer reads the tags in cycle 1 and writes them in cycle 3, so the next two slots stay
  // empty; a store is known only from its header in cycle 1, and its data beat takes that cycle's read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= 2'd0;
    end else if (issue_tag_writer) begin
      quiet_q <= 2'd2;
    end else if (s1_store) begin
      quiet_q <= 2'd1;
    end else if (quiet_q != 2'd0) begin
      quiet_q <= quiet_q - 2'd1;
    end
  end

  // tag sweep after a core or host port reset
  always_ff @(posedge clk) begin
    if (!rst_n || host_flush) begin
      sweeping_q <= 1'b1;
      sweep_set_q <= '0;
    end else if (issue_op == OP_SWEEP) begin
      sweep_set_q <= sweep_set_q + 1'b1;
      if (sweep_set_q == SET_BITS'(SETS - 1)) begin
        sweeping_q <= 1'b0;
      end
    end
  end

  // victim lfsr, taps [7, 6]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr_q <= 7'h7f;
    end else begin
      lfsr_q <= {lfsr_q[5:0], lfsr_q[6] ^ lfsr_q[5]};
    end
  end

  // stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_op <= OP_NONE;
      s1_respond <= 1'b0;
    end else begin
      s1_valid <= issue_op != OP_NONE;
      s1_op <= issue_op;
      s1_respond <= !host_flush;
    end
  end

  // the entry fields count only for a fill, write done or expiry, and those issue in this order of
  // priority, so the fields are chosen beside the issue decision and loaded in every cycle
  always_ff @(posedge clk) begin
    if (fill_go) begin
      s1_entry <= fill_entry;
      s1_generation <= fill_generation;
      s1_error <= fill_error;
    end else if (done_go) begin
      s1_entry <= done_entry;
      s1_generation <= done_generation;
      s1_error <= done_error;
    end else begin
      s1_entry <= expire_entry;
      s1_generation <= expire_generation;
      s1_error <= 1'b1;
    end
    s1_set <= sweep_set_q;
  end

  assign header = request_header_t'(req_rd_data);
  assign s1_request = s1_request_q;
  assign s1_store = s1_request && header.opcode == OPCODE_STORE;
  assign line_entry = s1_entry;

  always_comb begin
    case (s1_op)
      OP_REQUEST: begin
        s1_line = header.line;
        s1_tag = header.tag;
      end
      OP_SNOOP: begin
        s1_line = snp_rd_data[75:38];
        s1_tag = snp_rd_data[7:0];
      end
      default: begin
        s1_line = entry_line;
        s1_tag = header.tag;
      end
    endcase
  end

  assign tag_read = s1_valid && s1_op inside {OP_REQUEST, OP_SNOOP, OP_FILL};
  assign tag_read_set = line_set(s1_line);

  // Only requests and snoops use the miss table's match, so its line skips the entry line. Each line bit
  // drives the compare of every entry, so four copies of the snoop flag share out the select's load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_snoop_q <= '0;
    end else begin
      s1_snoop_q <= {4{issue_op == OP_SNOOP}};
    end
  end

  always_comb begin
    for (int b = 0; b < LINE_BITS; b++) begin
      lookup_line[b] = s1_snoop_q[b % 4] ? snp_rd_data[38 + b] : header.line[b];
    end
  end

  // rd_end marks the cycle in which the last beat of a transfer is seen: cycle 1 for a snoop or a
  // one-beat request, cycle 2 for a store, whose data beat is read in cycle 1
  assign req_rd_en = issue_op == OP_REQUEST || s1_store;
  assign req_rd_end = (s1_request && !s1_store) || store_data_q;
  assign snp_rd_end = s1_valid && s1_op == OP_SNOOP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_data_q <= 1'b0;
    end else begin
      store_data_q <= s1_store;
    end
  end

  assign state_read_en = s1_valid && s1_op inside {OP_DONE, OP_EXPIRE};
  assign state_read_entry = s1_entry;

  // stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_op <= OP_NONE;
      s2_respond <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !(host_flush && s1_op == OP_REQUEST);
      s2_op <= s1_op;
      s2_respond <= s1_respond && !host_flush;
    end
  end

  always_ff @(posedge clk) begin
    s2_generation <= s1_generation;
    s2_error <= s1_error;
    s2_set <= s1_set;
    s2_line <= s1_line;
    s2_tag <= s1_tag;
    s2_opcode <= header.opcode;
    s2_chunk <= header.chunk;
    s2_mask <= header.mask;
    s2_stamp <= header.stamp;
  end

  // four-way compare
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way[w] = way_entry_t'(tag_word[w / 2][32 * (w % 2) +: 32]);
      way_valid[w] = way[w].valid;
      hit_ways[w] = way[w].valid && way[w].tag == line_tag(s2_line);
    end
  end

  assign any_hit = |hit_ways;
  assign hit_index = {hit_ways[3] || hit_ways[2], hit_ways[3] || hit_ways[1]};

  // victim: a free way, else a valid way from the lfsr, never a way that a queued hit reads
  assign exclude_set = line_set(s2_line);
  assign free_ways = ~way_valid & ~exclude_ways;
  assign usable_ways = ~exclude_ways;

  always_comb begin
    victim = 2'd0;
    if (free_ways != '0) begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (free_ways[w]) begin
          victim = 2'(w);
        end
      end
    end else begin
      for (int k = WAYS - 1; k >= 0; k--) begin
        if (usable_ways[2'(k) + lfsr_q[1:0]]) begin
          victim = 2'(k) + lfsr_q[1:0];
        end
      end
    end
  end

  // decisions, cycle 2
  assign live = s2_valid && s2_respond && !host_flush;
  assign request = s2_valid && s2_op == OP_REQUEST && !host_flush;
  assign load = request && s2_opcode == OPCODE_LOAD;
  assign store = request && s2_opcode == OPCODE_STORE;
  assign reserved_opcode = request && s2_opcode[1];
  assign snoop = s2_valid && s2_op == OP_SNOOP;
  assign fill = s2_valid && s2_op == OP_FILL;
  assign expire = s2_valid && s2_op == OP_EXPIRE;
  assign done = s2_valid && s2_op == OP_DONE;
  assign sweep = s2_valid && s2_op == OP_SWEEP;

  assign fill_ok = fill && probe_in_use && !probe_write && probe_generation == s2_generation;
  assign expire_ok = expire && probe_in_use && probe_expired && probe_generation == s2_generation;
  assign done_ok = done && probe_in_use && probe_write && probe_generation == s2_generation;
  assign install = fill_ok && probe_open && !s2_error;
  assign invalidate = any_hit && (snoop || (store && cfg_active));
  assign load_miss = load && !any_hit && cfg_active;
  assign allocate_read = load_miss && !match_valid;

  assign hit_valid = load && any_hit;
  assign hit_set = line_set(s2_line);
  assign hit_way = hit_index;
  assign hit_tag = s2_tag;

  assign install_valid = install;
  assign install_set = line_set(s2_line);
  assign install_way = victim;

  assign alloc_valid = allocate_read || (store && cfg_active);
  assign alloc_write = store;
  // a load allocates closed once a snoop accepted after it has executed; the difference stays within half
  // the count's range, since fewer snoops than that can wait between the host port and the pipeline
  assign snoops_ahead = snoops_executed_q - s2_stamp;
  assign alloc_open = snoops_ahead == '0 || snoops_ahead[STAMP_BITS-1];
  assign push_valid = load_miss;
  assign push_to_match = match_valid;
  assign push_tag = s2_tag;
  assign close_valid = match_valid && (snoop || (store && cfg_active));
  assign release_valid = fill_ok || expire_ok || done_ok;
  assign walk_start = (fill_ok || (expire_ok && !probe_write)) && probe_waiters && live;

  always_comb begin
    send_single = 1'b0;
    next_single_tag = s2_tag;
    next_single_kind = KIND_LOAD;
    next_single_error = 1'b1;
    if (reserved_opcode || (load && !any_hit && !cfg_active)) begin
      send_single = 1'b1;
    end else if (store && !cfg_active) begin
      send_single = 1'b1;
      next_single_kind = KIND_STORE;
    end else if (snoop) begin
      send_single = 1'b1;
      next_single_kind = KIND_SNOOP;
      next_single_error = 1'b0;
    end else if ((done_ok || (expire_ok && probe_write)) && probe_waiters) begin
      send_single = 1'b1;
      next_single_tag = state_read_tag;
      next_single_kind = KIND_STORE;
      next_single_error = s2_error;
    end
  end

  // snoops executed, compared with each request's stamp
  always_ff @(posedge clk) begin
    if (!rst_n || snp_rd_flushing) begin
      snoops_executed_q <= '0;
    end else if (snoop) begin
      snoops_executed_q <= snoops_executed_q + 1'b1;
    end
  end

  // tag word written in cycle 3
  // Only a fill installs and a fill never hits, so the way and the new entry follow the operation and
  // need not wait for the install decision, which comes late from the entry probe.
  assign write_way = fill ? victim : hit_index;
  assign new_way = '{spare: 1'b0, valid: fill, tag: fill ? line_tag(s2_line) : '0};

  // each half is written by name because Yosys turns a variable part-select into a select at a
  // negative offset, which Verilator wraps, so the flat netlist would lose every odd way
  always_comb begin
    write_word = tag_word[write_way[1]];
    if (write_way[0]) begin
      write_word[63:32] = new_way;
    end else begin
      write_word[31:0] = new_way;
    end
  end

  // stage 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_fill <= 1'b0;
      s3_frame <= 1'b0;
      s3_single <= 1'b0;
      s3_answer <= 1'b0;
      s3_tag_we <= 2'b00;
    end else begin
      s3_fill <= fill;
      s3_frame <= alloc_valid;
      s3_single <= send_single && live;
      s3_answer <= walk_start;
      if (sweep) begin
        s3_tag_we <= 2'b11;
      end else if (install || invalidate) begin
        s3_tag_we <= write_way[1] ? 2'b10 : 2'b01;
      end else begin
        s3_tag_we <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    s3_answer_line <= !s2_error;
    s3_tag_set <= sweep ? s2_set : line_set(s2_line);
    s3_tag_wdata <= sweep ? '0 : write_word;
    s3_frame_write <= store;
    s3_frame_entry <= candidate_entry;
    s3_frame_generation <= candidate_generation;
    s3_frame_line <= s2_line;
    s3_frame_chunk <= s2_chunk;
    s3_frame_mask <= s2_mask;
    s3_single_tag <= next_single_tag;
    s3_single_kind <= next_single_kind;
    s3_single_error <= next_single_error;
  end

  fmc_clock_gate u_frame_data_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (frame_data_clk)
  );

  always_ff @(posedge frame_data_clk) begin
    s3_frame_data <= req_rd_data;
  end

  assign frame_valid = s3_frame;
  assign frame_write = s3_frame_write;
  assign frame_entry = s3_frame_entry;
  assign frame_generation = s3_frame_generation;
  assign frame_line = s3_frame_line;
  assign frame_chunk = s3_frame_chunk;
  assign frame_mask = s3_frame_mask;
  assign frame_data = s3_frame_data;

  assign line_done = s3_fill;
  assign answer_valid = s3_answer;
  assign answer_line = s3_answer_line;
  assign single_valid = s3_single;
  assign single_tag = s3_single_tag;
  assign single_kind = s3_single_kind;
  assign single_error = s3_single_error;

  // tag macros: ways 0 and 1 in u_tag_ram0, ways 2 and 3 in u_tag_ram1
  fmc_sram_128x64 u_tag_ram0 (
    .clk   (clk),
    .ce    (tag_read || s3_tag_we[0]),
    .we    (s3_tag_we[0]),
    .addr  (s3_tag_we[0] ? s3_tag_set : tag_read_set),
    .wdata (s3_tag_wdata),
    .rdata (tag_word[0])
  );

  fmc_sram_128x64 u_tag_ram1 (
    .clk   (clk),
    .ce    (tag_read || s3_tag_we[1]),
    .we    (s3_tag_we[1]),
    .addr  (s3_tag_we[1] ? s3_tag_set : tag_read_set),
    .wdata (s3_tag_wdata),
    .rdata (tag_word[1])
  );

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      // tag port
      assert (!(tag_read && s3_tag_we != 2'b00));

      assert (!(install && any_hit));
      assert (!(s2_valid && s2_op inside {OP_REQUEST, OP_SNOOP, OP_FILL}) || (hit_ways & (hit_ways - 1'b1)) == '0);
      assert (!(install && exclude_ways[victim]));
      assert (!(alloc_valid && !candidate_valid));
      assert (!(s1_store && issue_op inside {OP_FILL, OP_DONE, OP_EXPIRE, OP_SNOOP, OP_REQUEST}));

      // one kind of answer for each release
      assert (!(walk_start && send_single));

      // kinds decoded at issue
      assert (s1_request_q == (s1_valid && s1_op == OP_REQUEST));
      assert (s1_single_q == (s1_valid && s1_op inside {OP_REQUEST, OP_SNOOP, OP_DONE, OP_EXPIRE}));
      assert (s1_fill_q == (s1_valid && s1_op == OP_FILL));
      assert (s1_expire_q == (s1_valid && s1_op == OP_EXPIRE));
      assert (s2_request_q == (s2_valid && s2_op == OP_REQUEST));
      assert (s2_single_q == (s2_valid && s2_op inside {OP_REQUEST, OP_SNOOP, OP_DONE, OP_EXPIRE}));
      assert (s2_fill_q == (s2_valid && s2_op == OP_FILL));
      assert (s2_expire_q == (s2_valid && s2_op == OP_EXPIRE));
    end
  end

endmodule
