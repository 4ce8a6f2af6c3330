module fmc_data_array
  import fmc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     host_flush,

  // hits from pipeline cycle 2
  input  logic                     hit_valid,
  input  logic [SET_BITS-1:0]      hit_set,
  input  logic [1:0]               hit_way,
  input  logic [HOST_TAG_BITS-1:0] hit_tag,
  input  logic                     hold_hits,
  output logic [1:0]               hit_count,
  input  logic [SET_BITS-1:0]      exclude_set,
  output logic [WAYS-1:0]          exclude_ways,

  // fills
  input  logic                     install_valid,
  input  logic [SET_BITS-1:0]      install_set,
  input  logic [1:0]               install_way,
  input  logic                     line_take,
  input  logic                     line_done,
  input  logic                     answer_valid,
  input  logic                     answer_line,
  output logic                     line_ready,
  output logic                     answer_busy,

  // one-beat responses from pipeline cycle 3
  input  logic                     single_valid,
  input  logic [HOST_TAG_BITS-1:0] single_tag,
  input  logic [1:0]               single_kind,
  input  logic                     single_error,
  output logic [2:0]               single_free,

  // waiters of the answered entry
  input  logic                     walk_valid,
  input  logic [HOST_TAG_BITS-1:0] walk_tag,
  input  logic                     walk_last,
  output logic                     walk_ready,

  // fill buffer
  input  logic                     fill_valid,
  input  logic [4:0]               fill_slot,
  input  logic                     fill_error,
  output logic                     fill_read_en,
  output logic [5:0]               fill_read_row,
  input  logic [255:0]             fill_read_data,
  output logic                     fill_release_valid,
  output logic [4:0]               fill_release_slot,

  // response FIFO write end
  input  logic                     rsp_wr_run,
  input  logic [6:0]               rsp_wr_free,
  output logic                     rsp_wr_en,
  output logic [127:0]             rsp_wr_data,
  output logic [11:0]              rsp_wr_side,
  output logic                     rsp_wr_end
);

  localparam int HIT_DEPTH = 3;
  localparam int SINGLE_DEPTH = 4;

  typedef enum logic [2:0] {
    LINE_EMPTY,
    LINE_READ,
    LINE_SECOND,
    LINE_READY,
    LINE_TAKEN,
    LINE_COPY
  } line_state_t;

  // hit queue
  logic [HIT_DEPTH-1:0]     queue_valid_q;
  logic [SET_BITS-1:0]      queue_set_q [HIT_DEPTH];
  logic [1:0]               queue_way_q [HIT_DEPTH];
  logic [HOST_TAG_BITS-1:0] queue_tag_q [HIT_DEPTH];
  logic [1:0]               queue_count_q;
  logic                     queue_pop;
  logic                     queue_push;
  logic [1:0]               queue_slot;

  // departure of a hit to its data read
  logic                     depart;
  logic                     depart_allowed;
  logic [SET_BITS-1:0]      depart_set;
  logic [1:0]               depart_way;
  logic [HOST_TAG_BITS-1:0] depart_tag;
  logic                     channel_free;

  logic [1:0]               array_ce_q;
  logic                     array_we_q;
  logic [7:0]               array_addr_q;
  logic                     read_valid_q;
  logic                     read_bank_q;
  logic [HOST_TAG_BITS-1:0] read_tag_q;
  logic                     data_valid_q;
  logic                     data_bank_q;
  logic [HOST_TAG_BITS-1:0] data_tag_q;

  // line register
  line_state_t  line_state_q;
  logic [4:0]   line_slot_q;
  logic [255:0] line_low_q;
  logic [255:0] line_high_q;
  logic [511:0] line_q;
  logic         line_low_clk;
  logic         line_high_clk;
  logic         copy;

  // word channels and serializer
  logic [127:0]             channel_q [4];
  logic                     job_active_q;
  logic [1:0]               job_word_q;
  logic [HOST_TAG_BITS-1:0] job_tag_q;
  logic                     beat_valid_q;
  logic [127:0]             beat_data_q;
  response_side_t           beat_side_q;
  logic                     beat_clk;
  logic                     beat_load;
  logic [4:0]               owed_q;
  logic [4:0]               owed_kept;

  // answers
  logic answer_active_q;
  logic answer_line_q;
  logic answer_has_line_q;
  logic answer_job;
  logic answer_beat;
  logic answer_end;

  // one-beat queue
  logic [HOST_TAG_BITS-1:0] single_tag_q [SINGLE_DEPTH];
  logic [1:0]               single_kind_q [SINGLE_DEPTH];
  logic                     single_error_q [SINGLE_DEPTH];
  logic [1:0]               single_head_q;
  logic [2:0]               single_count_q;
  logic                     single_beat;

  // the FIFO's free count drops in the cycle after a write, when owed_q does
  function automatic logic room_for(input logic [6:0] free, input logic [4:0] owed, input int beats);
    return {1'b0, free} >= 8'(owed) + 8'(beats);
  endfunction

  // exclusion for the victim of a fill
  always_comb begin
    exclude_ways = '0;
    for (int i = 0; i < HIT_DEPTH; i++) begin
      if (queue_valid_q[i] && queue_set_q[i] == exclude_set) begin
        exclude_ways[queue_way_q[i]] = 1'b1;
      end
    end
  end

  assign hit_count = queue_count_q;

  // the channel registers may be reloaded once the line in them is down to its last word
  assign channel_free = !read_valid_q && !data_valid_q && (!job_active_q || job_word_q == 2'd3);

  // a queued hit leaves for its data read when its four beats have the port to themselves;
  // a waiting one-beat response gets the gap before the next line
  assign depart_allowed = !hold_hits && !answer_active_q && line_state_q != LINE_COPY && rsp_wr_run && !host_flush
    && !read_valid_q && !data_valid_q && (!job_active_q || job_word_q != 2'd0)
    && !(single_count_q != 3'd0 && job_active_q)
    && room_for(rsp_wr_free, owed_q, 4);
  assign depart = depart_allowed && (queue_valid_q[0] || hit_valid);
  assign depart_set = queue_valid_q[0] ? queue_set_q[0] : hit_set;
  assign depart_way = queue_valid_q[0] ? queue_way_q[0] : hit_way;
  assign depart_tag = queue_valid_q[0] ? queue_tag_q[0] : hit_tag;

  assign queue_pop = depart && queue_valid_q[0];
  assign queue_push = hit_valid && !(depart && !queue_valid_q[0]);
  assign queue_slot = queue_count_q - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || host_flush) begin
      queue_valid_q <= '0;
      queue_count_q <= 2'd0;
    end else begin
      queue_count_q <= queue_count_q - 2'(queue_pop) + 2'(queue_push);
      for (int i = 0; i < HIT_DEPTH; i++) begin
        if (queue_push && queue_slot == 2'(i)) begin
          queue_valid_q[i] <= 1'b1;
        end else if (queue_pop) begin
          queue_valid_q[i] <= i < HIT_DEPTH - 1 ? queue_valid_q[i + 1] : 1'b0;
        end
      end
    end
  end

  // A slot's fields count only while it is valid, so the next hit is written into the first empty slot
  // whether or not it comes, and the late departure only chooses between that and the shifted queue.
  always_ff @(posedge clk) begin
    for (int i = 0; i < HIT_DEPTH; i++) begin
      if (queue_pop) begin
        if (queue_count_q == 2'(i + 1)) begin
          queue_set_q[i] <= hit_set;
          queue_way_q[i] <= hit_way;
          queue_tag_q[i] <= hit_tag;
        end else if (i < HIT_DEPTH - 1) begin
          queue_set_q[i] <= queue_set_q[i + 1];
          queue_way_q[i] <= queue_way_q[i + 1];
          queue_tag_q[i] <= queue_tag_q[i + 1];
        end
      end else if (queue_count_q == 2'(i)) begin
        queue_set_q[i] <= hit_set;
        queue_way_q[i] <= hit_way;
        queue_tag_q[i] <= hit_tag;
      end
    end
  end

  // macro inputs, registered: a hit's read or a fill's write of a whole line into one bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_ce_q <= 2'b00;
      array_we_q <= 1'b0;
    end else begin
      array_ce_q[0] <= (depart && !depart_way[1]) || (install_valid && !install_way[1]);
      array_ce_q[1] <= (depart && depart_way[1]) || (install_valid && install_way[1]);
      array_we_q <= install_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (install_valid) begin
      array_addr_q <= {install_set, install_way[0]};
    end else if (depart) begin
      array_addr_q <= {depart_set, depart_way[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || host_flush) begin
      read_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      read_valid_q <= depart;
      data_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= depart_way[1];
    read_tag_q <= depart_tag;
    data_bank_q <= read_bank_q;
    data_tag_q <= read_tag_q;
  end

  // line register, loaded from the fill buffer slot of the notice at the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_state_q <= LINE_EMPTY;
    end else begin
      case (line_state_q)
        LINE_EMPTY: begin
          if (fill_valid) begin
            line_state_q <= fill_error ? LINE_READY : LINE_READ;
          end
        end
        LINE_READ: begin
          line_state_q <= LINE_SECOND;
        end
        LINE_SECOND: begin
          line_state_q <= LINE_READY;
        end
        LINE_READY: begin
          if (line_take) begin
            line_state_q <= LINE_TAKEN;
          end
        end
        LINE_TAKEN: begin
          if (line_done) begin
            line_state_q <= answer_valid && answer_line && !copy && !host_flush ? LINE_COPY : LINE_EMPTY;
          end
        end
        default: begin
          if (copy || host_flush) begin
            line_state_q <= LINE_EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (line_state_q == LINE_EMPTY) begin
      line_slot_q <= fill_slot;
    end
  end

  assign fill_read_en = (line_state_q == LINE_EMPTY && fill_valid && !fill_error) || line_state_q == LINE_READ;
  assign fill_read_row = line_state_q == LINE_READ ? {line_slot_q, 1'b1} : {fill_slot, 1'b0};

  // an error notice has a slot too, freed at once since its line is never read
  assign fill_release_valid = line_state_q == LINE_SECOND || (line_state_q == LINE_EMPTY && fill_valid && fill_error);
  assign fill_release_slot = line_state_q == LINE_SECOND ? line_slot_q : fill_slot;

  assign line_ready = line_state_q == LINE_READY;
  assign copy = ((line_state_q == LINE_TAKEN && line_done && answer_valid && answer_line) || line_state_q == LINE_COPY)
    && channel_free && !host_flush;

  fmc_clock_gate u_line_low_gate (
    .clk         (clk),
    .enable      (line_state_q == LINE_READ),
    .test_enable (scan_en),
    .gated_clk   (line_low_clk)
  );

  fmc_clock_gate u_line_high_gate (
    .clk         (clk),
    .enable      (line_state_q == LINE_SECOND),
    .test_enable (scan_en),
    .gated_clk   (line_high_clk)
  );

  always_ff @(posedge line_low_clk) begin
    line_low_q <= fill_read_data;
  end

  always_ff @(posedge line_high_clk) begin
    line_high_q <= fill_read_data;
  end

  assign line_q = {line_high_q, line_low_q};

  // data macros: word channel k holds macro k of both banks, bank select, read register and write data
  for (genvar k = 0; k < 4; k++) begin : g_word
    logic [127:0] bank0_rdata;
    logic [127:0] bank1_rdata;
    logic [127:0] channel_bits;
    logic         channel_clk;

    fmc_sram_256x128 u_bank0 (
      .clk   (clk),
      .ce    (array_ce_q[0]),
      .we    (array_we_q),
      .addr  (array_addr_q),
      .wdata (line_q[128 * k +: 128]),
      .rdata (bank0_rdata)
    );

    fmc_sram_256x128 u_bank1 (
      .clk   (clk),
      .ce    (array_ce_q[1]),
      .we    (array_we_q),
      .addr  (array_addr_q),
      .wdata (line_q[128 * k +: 128]),
      .rdata (bank1_rdata)
    );

    fmc_clock_gate u_channel_gate (
      .clk         (clk),
      .enable      (data_valid_q || copy),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      if (data_valid_q) begin
        channel_bits <= data_bank_q ? bank1_rdata : bank0_rdata;
      end else begin
        channel_bits <= line_q[128 * k +: 128];
      end
    end

    assign channel_q[k] = channel_bits;
  end

  // answers of a fill or an expiry, one waiter at a time
  assign answer_job = answer_active_q && answer_line_q && answer_has_line_q && walk_valid && channel_free
    && rsp_wr_run && room_for(rsp_wr_free, owed_q, 4);
  assign answer_beat = answer_active_q && !answer_line_q && walk_valid && !job_active_q
    && rsp_wr_run && room_for(rsp_wr_free, owed_q, 1);
  assign walk_ready = answer_job || answer_beat;
  assign answer_end = walk_ready && walk_last;

  always_ff @(posedge clk) begin
    if (!rst_n || host_flush) begin
      answer_active_q <= 1'b0;
      answer_has_line_q <= 1'b0;
    end else begin
      if (answer_valid) begin
        answer_active_q <= 1'b1;
      end else if (answer_end) begin
        answer_active_q <= 1'b0;
      end
      if (copy) begin
        answer_has_line_q <= 1'b1;
      end else if (answer_end) begin
        answer_has_line_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      answer_line_q <= answer_line;
    end
  end

  assign answer_busy = answer_active_q || line_state_q == LINE_COPY;

  // one-beat responses take the port between lines
  assign single_beat = single_count_q != 3'd0 && !job_active_q && !answer_beat
    && rsp_wr_run && room_for(rsp_wr_free, owed_q, 1);
  assign single_free = 3'(SINGLE_DEPTH) - single_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n || host_flush) begin
      single_head_q <= 2'd0;
      single_count_q <= 3'd0;
    end else begin
      single_head_q <= single_head_q + 2'(single_beat);
      single_count_q <= single_count_q + 3'(single_valid) - 3'(single_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (single_valid) begin
      single_tag_q[single_head_q + single_count_q[1:0]] <= single_tag;
      single_kind_q[single_head_q + single_count_q[1:0]] <= single_kind;
      single_error_q[single_head_q + single_count_q[1:0]] <= single_error;
    end
  end

  // serializer
  always_ff @(posedge clk) begin
    if (!rst_n || host_flush) begin
      job_active_q <= 1'b0;
      job_word_q <= 2'd0;
    end else if (data_valid_q || answer_job) begin
      job_active_q <= 1'b1;
      job_word_q <= 2'd0;
    end else if (job_active_q) begin
      job_active_q <= job_word_q != 2'd3;
      job_word_q <= job_word_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid_q) begin
      job_tag_q <= data_tag_q;
    end else if (answer_job) begin
      job_tag_q <= walk_tag;
    end
  end

  assign beat_load = job_active_q || answer_beat || single_beat;

  fmc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (job_active_q) begin
      beat_data_q <= channel_q[job_word_q];
      beat_side_q <= '{tag: job_tag_q, kind: KIND_LOAD, error: 1'b0, last: job_word_q == 2'd3};
    end else if (answer_beat) begin
      beat_data_q <= '0;
      beat_side_q <= '{tag: walk_tag, kind: KIND_LOAD, error: 1'b1, last: 1'b1};
    end else begin
      beat_data_q <= '0;
      beat_side_q <= '{tag: single_tag_q[single_head_q], kind: single_kind_q[single_head_q],
                       error: single_error_q[single_head_q], last: 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || host_flush) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_load;
    end
  end

  assign rsp_wr_en = beat_valid_q;
  assign rsp_wr_data = beat_data_q;
  assign rsp_wr_side = beat_side_q;
  assign rsp_wr_end = beat_side_q.last;

  // beats promised to the response FIFO and not yet written; a line and a one-beat response can be
  // promised in one cycle, so the late decisions choose among the four sums made ahead of them
  assign owed_kept = owed_q - 5'(rsp_wr_en);

  always_ff @(posedge clk) begin
    if (!rst_n || host_flush) begin
      owed_q <= 5'd0;
    end else begin
      case ({depart || answer_job, answer_beat || single_beat})
        2'b11: owed_q <= owed_kept + 5'd5;
        2'b10: owed_q <= owed_kept + 5'd4;
        2'b01: owed_q <= owed_kept + 5'd1;
        default: owed_q <= owed_kept;
      endcase
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_push && queue_slot == 2'(HIT_DEPTH)));
      assert (!(single_valid && single_count_q == 3'(SINGLE_DEPTH)));
      assert (!(data_valid_q && job_active_q && job_word_q != 2'd3));
      assert (!(install_valid && depart));
      assert (!(line_take && line_state_q != LINE_READY));
      assert (!(answer_valid && answer_active_q));
      assert (!(answer_job && answer_beat));
      assert (!(depart && answer_job));

      // a data read and a fill's write never share a macro cycle
      assert (!(array_we_q && read_valid_q));
      assert (array_ce_q != 2'b11);

      // one writer of the response beat, and a new line only after the last word of the one before
      assert ($onehot0({job_active_q, answer_beat, single_beat}));
      assert (!(data_valid_q && answer_job));
      assert (!(answer_job && job_active_q && job_word_q != 2'd3));

      // a fill never installs into a way that a queued hit still reads
      for (int i = 0; i < HIT_DEPTH; i++) begin
        assert (!(install_valid && queue_valid_q[i] && queue_set_q[i] == install_set && queue_way_q[i] == install_way));
      end
    end
  end

endmodule
