module fmc_eth_parser #(
  parameter int MISS_ENTRIES = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rx_rd_run,
  input  logic         rx_rd_flushing,
  input  logic         rx_rd_avail,
  output logic         rx_rd_en,
  output logic         rx_rd_end,
  input  logic [127:0] rx_rd_data,
  input  logic [1:0]   rx_rd_side,

  output logic [5:0]   check_entry,
  input  logic         check_open_or_closed,
  input  logic         check_arrived,
  input  logic [3:0]   check_generation,
  input  logic [37:0]  check_line,
  input  logic         check_write,

  output logic         arrived_valid,
  output logic [5:0]   arrived_entry,

  output logic         fill_valid,
  output logic [5:0]   fill_entry,
  output logic [3:0]   fill_generation,
  output logic [4:0]   fill_slot,
  output logic         fill_error,
  input  logic         fill_pop,
  input  logic         fill_release_valid,
  input  logic [4:0]   fill_release_slot,

  output logic         done_valid,
  output logic [5:0]   done_entry,
  output logic [3:0]   done_generation,
  output logic         done_error,
  input  logic         done_pop,

  output logic         ram_write_request,
  output logic [5:0]   ram_write_row,
  output logic [255:0] ram_write_data,
  input  logic         ram_write_grant,

  input  logic [47:0]  slice_mac,
  input  logic [15:0]  ether_type,
  input  logic [15:0]  session,
  input  logic         session_valid,
  input  logic         reply_pending,

  output logic         apply_valid,
  output logic [15:0]  apply_session,
  output logic [47:0]  apply_slice_mac,
  output logic [47:0]  apply_server_mac,
  output logic [15:0]  apply_ether_type,
  output logic [15:0]  apply_tick_period,
  output logic [7:0]   apply_timeout,
  output logic         apply_enable,

  output logic         count_stale,
  output logic         count_bad
);

  localparam int NOTICE_DEPTH = 4;
  localparam int SLOTS = 32;
  localparam logic [7:0] KIND_READ_DATA = 8'd3;
  localparam logic [7:0] KIND_WRITE_DONE = 8'd4;
  localparam logic [7:0] KIND_CONFIG = 8'd5;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_READ,
    STATE_DECIDE
  } state_t;

  typedef struct packed {
    logic [5:0] entry;
    logic [3:0] generation;
    logic [4:0] slot;
    logic       error;
  } fill_notice_t;

  typedef struct packed {
    logic [5:0] entry;
    logic [3:0] generation;
    logic       error;
  } done_notice_t;

  state_t     state;
  logic       start;
  logic       read_next;
  logic       read_pending;
  logic [5:0] read_count;
  logic [5:0] capture_index;
  logic       more_beats;
  logic       frame_more;
  logic       beat_last;
  logic       beat_partial;
  logic [5:0] need_count;

  logic [7:0]   rx_byte [16];
  logic         capture_head;
  logic         capture_body;
  logic         capture_row;
  logic         body_clk;
  logic         row_low_clk;
  logic         row_high_clk;
  logic [15:0]  body_session;
  logic [1:0]   body_entry_high;
  logic [3:0]   body_generation;
  logic [37:0]  body_line;
  logic [7:0]   body_status;
  logic [127:0] row_low;
  logic [127:0] row_high;
  logic [7:0]   row_byte [16];

  logic kind_read_data;
  logic kind_write_done;
  logic kind_config;
  logic dest_slice;
  logic dest_broadcast;
  logic type_match;
  logic header_good;
  logic partial_error;
  logic short_error;
  logic dropped;
  logic drop_now;

  logic entry_index_valid;
  logic entry_found;
  logic entry_match;
  logic check_loaded;
  logic checked;

  logic       wait_first_data;
  logic       first_data_ready;
  logic       wait_second_row;
  logic       second_row_ready;
  logic       read_gate;
  logic       fill_write;
  logic [4:0] frame_slot;
  logic       write_half;

  logic [SLOTS-1:0] slot_free;
  logic [4:0]       first_free;
  logic [4:0]       next_slot;
  logic             slot_available;

  logic frame_bad;
  logic response_matched;
  logic decide_bad;
  logic decide_config;
  logic decide_response;
  logic decide_stale;
  logic decide_fill;
  logic decide_done;
  logic commit_fill;
  logic commit_done;
  logic leave;

  fill_notice_t fill_queue [NOTICE_DEPTH];
  logic [1:0]   fill_head;
  logic [1:0]   fill_tail;
  logic [2:0]   fill_count;
  logic         fill_room;
  done_notice_t done_queue [NOTICE_DEPTH];
  logic [1:0]   done_head;
  logic [1:0]   done_tail;
  logic [2:0]   done_count;
  logic         done_room;

  // beat reading
  // rx_rd_side belongs to the beat read in the previous cycle, so the end of a frame is
  // known only after its last beat has been read; rd_end is given alone in that cycle
  assign beat_last = rx_rd_side[0];
  assign beat_partial = rx_rd_side[1];
  assign frame_more = read_pending ? !beat_last : more_beats;
  assign drop_now = dropped || rx_rd_flushing;

  assign start = state == STATE_IDLE && rx_rd_avail && rx_rd_run;
  assign read_next = state == STATE_READ && frame_more && read_gate;
  assign rx_rd_en = start || read_next;
  assign rx_rd_end = state == STATE_READ && read_pending && beat_last;

  // a read data frame waits for its entry check, then for a slot, before its data beats
  assign wait_first_data = read_count == 6'd2 && kind_read_data && header_good;
  assign first_data_ready = checked && (!entry_match || (slot_available && fill_room && !ram_write_request));

  // the first row must be in the fill buffer before the next beat overwrites its low half
  assign wait_second_row = read_count == 6'd4 && fill_write;
  assign second_row_ready = !(read_pending && capture_index == 6'd3) && (!ram_write_request || ram_write_grant);

  always_comb begin
    if (drop_now) begin
      read_gate = 1'b1;
    end else if (wait_first_data) begin
      read_gate = first_data_ready;
    end else if (wait_second_row) begin
      read_gate = second_row_ready;
    end else begin
      read_gate = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      read_pending <= 1'b0;
      read_count <= 6'd0;
      capture_index <= 6'd0;
      more_beats <= 1'b0;
    end else begin
      read_pending <= rx_rd_en;
      if (start) begin
        state <= STATE_READ;
        read_count <= 6'd1;
        capture_index <= 6'd0;
        more_beats <= 1'b1;
      end else if (state == STATE_READ) begin
        if (read_next) begin
          capture_index <= read_count;
          read_count <= read_count + 6'(read_count != 6'd63);
        end
        if (read_pending) begin
          more_beats <= !beat_last;
        end
        if (rx_rd_end) begin
          state <= STATE_DECIDE;
        end
      end else if (leave) begin
        state <= STATE_IDLE;
      end
    end
  end

  // beat capture
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rx_byte[i] = rx_rd_data[8 * i +: 8];
    end
  end

  assign need_count = kind_read_data ? 6'd6 : 6'd4;
  assign capture_head = read_pending && capture_index == 6'd0;
  assign capture_body = read_pending && capture_index == 6'd1;
  assign capture_row = read_pending && capture_index >= 6'd2 && capture_index < need_count;

  // the first beat is reduced to flags as it arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dest_slice <= 1'b0;
      dest_broadcast <= 1'b0;
      type_match <= 1'b0;
      kind_read_data <= 1'b0;
      kind_write_done <= 1'b0;
      kind_config <= 1'b0;
    end else if (capture_head) begin
      dest_slice <= rx_rd_data[47:0] == {slice_mac[7:0], slice_mac[15:8], slice_mac[23:16], slice_mac[31:24], slice_mac[39:32], slice_mac[47:40]};
      dest_broadcast <= &rx_rd_data[47:0];
      type_match <= {rx_byte[12], rx_byte[13]} == ether_type;
      kind_read_data <= rx_byte[14] == KIND_READ_DATA;
      kind_write_done <= rx_byte[14] == KIND_WRITE_DONE;
      kind_config <= rx_byte[14] == KIND_CONFIG;
    end
  end

  fmc_clock_gate u_gate_body (
    .clk         (clk),
    .enable      (capture_body),
    .test_enable (scan_en),
    .gated_clk   (body_clk)
  );

  // line address bytes 20 to 25 carry bits 47:0, of which 43:6 name the line
  always_ff @(posedge body_clk) begin
    body_session <= {rx_byte[0], rx_byte[1]};
    body_entry_high <= rx_byte[2][7:6];
    body_generation <= rx_byte[3][3:0];
    body_line <= {rx_byte[4][3:0], rx_byte[5], rx_byte[6], rx_byte[7], rx_byte[8], rx_byte[9][7:6]};
    body_status <= rx_byte[14];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_entry <= 6'd0;
    end else if (capture_body) begin
      check_entry <= rx_byte[2][5:0];
    end
  end

  // line rows: even beats fill the low half, odd beats the high half
  fmc_clock_gate u_gate_row_low (
    .clk         (clk),
    .enable      (capture_row && !capture_index[0]),
    .test_enable (scan_en),
    .gated_clk   (row_low_clk)
  );

  fmc_clock_gate u_gate_row_high (
    .clk         (clk),
    .enable      (capture_row && capture_index[0]),
    .test_enable (scan_en),
    .gated_clk   (row_high_clk)
  );

  always_ff @(posedge row_low_clk) begin
    row_low <= rx_rd_data;
  end

  always_ff @(posedge row_high_clk) begin
    row_high <= rx_rd_data;
  end

  // frame checks
  assign header_good = type_match && ((dest_slice && (kind_read_data || kind_write_done || kind_config)) || (dest_broadcast && kind_config));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_error <= 1'b0;
      short_error <= 1'b0;
      dropped <= 1'b0;
    end else if (start) begin
      partial_error <= 1'b0;
      short_error <= 1'b0;
      dropped <= 1'b0;
    end else if (state == STATE_READ) begin
      if (read_pending && beat_partial && capture_index < need_count) begin
        partial_error <= 1'b1;
      end
      if (rx_rd_end && capture_index < need_count - 6'd1) begin
        short_error <= 1'b1;
      end
      if (rx_rd_flushing) begin
        dropped <= 1'b1;
      end
    end
  end

  // entry check, recomputed every cycle so that the decision sees the entry as it is now
  assign entry_index_valid = {body_entry_high, check_entry} < 8'(MISS_ENTRIES);
  assign entry_found = session_valid && body_session == session && entry_index_valid && check_open_or_closed && !check_arrived && check_generation == body_generation && check_line == body_line && check_write == kind_write_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_match <= 1'b0;
      check_loaded <= 1'b0;
      checked <= 1'b0;
    end else begin
      entry_match <= entry_found;
      check_loaded <= capture_body;
      checked <= !start && (checked || check_loaded);
    end
  end

  // fill buffer writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_write <= 1'b0;
      frame_slot <= 5'd0;
    end else if (start) begin
      fill_write <= 1'b0;
    end else if (read_next && wait_first_data && entry_match && !drop_now) begin
      fill_write <= 1'b1;
      frame_slot <= next_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_write_request <= 1'b0;
      write_half <= 1'b0;
    end else if (read_pending && fill_write && !drop_now && (capture_index == 6'd3 || capture_index == 6'd5)) begin
      ram_write_request <= 1'b1;
      write_half <= capture_index[2];
    end else if (ram_write_grant) begin
      ram_write_request <= 1'b0;
    end
  end

  assign ram_write_row = {frame_slot, write_half};
  assign ram_write_data = {row_high, row_low};

  // slot map
  always_comb begin
    first_free = 5'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_free[i]) begin
        first_free = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= '1;
      slot_available <= 1'b0;
      next_slot <= 5'd0;
    end else begin
      if (commit_fill) begin
        slot_free[frame_slot] <= 1'b0;
      end
      if (fill_release_valid) begin
        slot_free[fill_release_slot] <= 1'b1;
      end
      slot_available <= |slot_free;
      next_slot <= first_free;
    end
  end

  // frame decision
  assign frame_bad = !header_good || partial_error || short_error;
  assign response_matched = entry_match && (kind_write_done || fill_write);
  assign decide_bad = !dropped && frame_bad;
  assign decide_config = !dropped && !frame_bad && kind_config;
  assign decide_response = !dropped && !frame_bad && !kind_config;
  assign decide_stale = decide_response && !response_matched;
  assign decide_fill = decide_response && response_matched && kind_read_data;
  assign decide_done = decide_response && response_matched && kind_write_done;

  assign apply_valid = state == STATE_DECIDE && decide_config && !reply_pending;
  assign commit_fill = state == STATE_DECIDE && decide_fill && !ram_write_request;
  assign commit_done = state == STATE_DECIDE && decide_done && done_room;
  assign count_bad = state == STATE_DECIDE && decide_bad;
  assign count_stale = state == STATE_DECIDE && decide_stale;
  assign leave = (state == STATE_DECIDE && dropped) || count_bad || count_stale || apply_valid || commit_fill || commit_done;

  assign arrived_valid = commit_fill || commit_done;
  assign arrived_entry = check_entry;

  // configuration fields
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      row_byte[i] = row_low[8 * i +: 8];
    end
  end

  assign apply_session = body_session;
  assign apply_slice_mac = {row_byte[0], row_byte[1], row_byte[2], row_byte[3], row_byte[4], row_byte[5]};
  assign apply_server_mac = {row_byte[6], row_byte[7], row_byte[8], row_byte[9], row_byte[10], row_byte[11]};
  assign apply_ether_type = {row_byte[12], row_byte[13]};
  assign apply_tick_period = {row_byte[14], row_byte[15]};
  assign apply_timeout = row_high[7:0];
  assign apply_enable = row_high[8];

  // fill notices
  assign fill_room = fill_count != 3'(NOTICE_DEPTH);
  assign fill_valid = fill_count != 3'd0;
  assign fill_entry = fill_queue[fill_head].entry;
  assign fill_generation = fill_queue[fill_head].generation;
  assign fill_slot = fill_queue[fill_head].slot;
  assign fill_error = fill_queue[fill_head].error;

  always_ff @(posedge clk) begin
    if (commit_fill) begin
      fill_queue[fill_tail].entry <= check_entry;
      fill_queue[fill_tail].generation <= body_generation;
      fill_queue[fill_tail].slot <= frame_slot;
      fill_queue[fill_tail].error <= body_status != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_head <= 2'd0;
      fill_tail <= 2'd0;
      fill_count <= 3'd0;
    end else begin
      if (commit_fill) begin
        fill_tail <= fill_tail + 2'd1;
      end
      if (fill_pop) begin
        fill_head <= fill_head + 2'd1;
      end
      fill_count <= fill_count + 3'(commit_fill) - 3'(fill_pop);
    end
  end

  // write done notices
  assign done_room = done_count != 3'(NOTICE_DEPTH);
  assign done_valid = done_count != 3'd0;
  assign done_entry = done_queue[done_head].entry;
  assign done_generation = done_queue[done_head].generation;
  assign done_error = done_queue[done_head].error;

  always_ff @(posedge clk) begin
    if (commit_done) begin
      done_queue[done_tail].entry <= check_entry;
      done_queue[done_tail].generation <= body_generation;
      done_queue[done_tail].error <= body_status != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_head <= 2'd0;
      done_tail <= 2'd0;
      done_count <= 3'd0;
    end else begin
      if (commit_done) begin
        done_tail <= done_tail + 2'd1;
      end
      if (done_pop) begin
        done_head <= done_head + 2'd1;
      end
      done_count <= done_count + 3'(commit_done) - 3'(done_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fill_pop && !fill_valid));
      assert (!(done_pop && !done_valid));
      assert (!(fill_release_valid && slot_free[fill_release_slot]));
      assert (!(commit_fill && !slot_free[frame_slot]));
    end
  end

endmodule
