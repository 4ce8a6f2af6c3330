module fmc_eth_framer #(
  parameter int MISS_ENTRIES = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         frame_valid,
  input  logic         frame_write,
  input  logic [5:0]   frame_entry,
  input  logic [3:0]   frame_generation,
  input  logic [37:0]  frame_line,
  input  logic [1:0]   frame_chunk,
  input  logic [15:0]  frame_mask,
  input  logic [127:0] frame_data,
  output logic [2:0]   frame_space,

  input  logic [47:0]  slice_mac,
  input  logic [47:0]  server_mac,
  input  logic [15:0]  ether_type,
  input  logic [15:0]  session,
  input  logic         active,
  input  logic         restarted,
  input  logic [15:0]  stale_count,
  input  logic [15:0]  bad_count,
  input  logic         reply_pending,
  input  logic         reply_refused,
  output logic         reply_taken,
  output logic         reply_sent,
  input  logic         config_change,

  input  logic         tx_wr_run,
  input  logic         tx_wr_flushing,
  input  logic [6:0]   tx_wr_free,
  output logic         tx_wr_en,
  output logic [127:0] tx_wr_data,
  output logic [0:0]   tx_wr_side,
  output logic         tx_wr_end
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [7:0] KIND_READ = 8'd1;
  localparam logic [7:0] KIND_WRITE = 8'd2;
  localparam logic [7:0] KIND_REPLY = 8'd6;

  // the last beat of the previous frame may still sit in the output register and the
  // free count may lag by a cycle, so a frame starts with two rows more than it needs
  localparam logic [6:0] START_ROOM = 7'd6;

  typedef struct packed {
    logic         write;
    logic [5:0]   entry;
    logic [3:0]   generation;
    logic [37:0]  line;
    logic [1:0]   chunk;
    logic [15:0]  mask;
    logic [127:0] data;
  } request_t;

  request_t   queue_slot [QUEUE_DEPTH];
  request_t   head;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic       queue_push;
  logic       queue_pop;

  logic       drain;
  logic       start;
  logic       build;
  logic [1:0] build_index;
  logic       build_reply;
  logic       send_busy;
  logic [1:0] send_beat;
  logic       send_reply;
  logic       out_valid;
  logic       out_end;
  logic       out_reply;
  logic       out_clk;

  logic [7:0]   build_kind;
  logic [47:0]  line_address;
  logic [7:0]   build_byte [16];
  logic [127:0] build_data;

  // request queue
  assign queue_push = frame_valid;

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    request_t stored;
    logic     slot_clk;

    fmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && queue_tail == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored.write <= frame_write;
      stored.entry <= frame_entry;
      stored.generation <= frame_generation;
      stored.line <= frame_line;
      stored.chunk <= frame_chunk;
      stored.mask <= frame_mask;
      stored.data <= frame_data;
    end

    assign queue_slot[slot] = stored;
  end

  assign head = queue_slot[queue_head];
  assign queue_count_next = queue_count + 3'(queue_push) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      frame_space <= 3'(QUEUE_DEPTH);
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count_next;
      frame_space <= 3'(QUEUE_DEPTH) - queue_count_next;
    end
  end

  // frame sequencing
  // while the tx FIFO end is not running, queued requests and the reply are dropped one a
  // cycle, so the pipeline never stalls on a MAC reset; their entries end by timeout
  assign drain = tx_wr_flushing;

  // a frame does not start in the cycle of a configuration change, because its first beat
  // would carry the old addresses and its second beat the new session
  assign start = !drain && !send_busy && !config_change && tx_wr_run && tx_wr_free >= START_ROOM && (reply_pending || queue_count != 3'd0);
  assign build = start || (send_busy && !drain);
  assign build_index = send_busy ? send_beat : 2'd0;
  assign build_reply = send_busy ? send_reply : reply_pending;

  assign queue_pop = drain ? queue_count != 3'd0 : build && !build_reply && build_index == 2'd3;
  assign reply_taken = drain ? reply_pending : build && build_reply && build_index == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_busy <= 1'b0;
      send_beat <= 2'd0;
      send_reply <= 1'b0;
    end else if (build) begin
      send_busy <= build_index != 2'd3;
      send_beat <= build_index + 2'd1;
      send_reply <= build_reply;
    end else begin
      send_busy <= 1'b0;
    end
  end

  // beat contents
  assign build_kind = build_reply ? KIND_REPLY : head.write ? KIND_WRITE : KIND_READ;
  assign line_address = {4'd0, head.line, 6'd0};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      build_byte[i] = 8'h00;
    end
    case (build_index)
      2'd0: begin
        for (int i = 0; i < 6; i++) begin
          build_byte[i] = server_mac[47 - 8 * i -: 8];
          build_byte[6 + i] = slice_mac[47 - 8 * i -: 8];
        end
        build_byte[12] = ether_type[15:8];
        build_byte[13] = ether_type[7:0];
        build_byte[14] = build_kind;
      end
      2'd1: begin
        build_byte[0] = session[15:8];
        build_byte[1] = session[7:0];
        if (build_reply) begin
          build_byte[14] = {7'd0, reply_refused};
          build_byte[15] = {6'd0, active, restarted};
        end else begin
          build_byte[2] = {2'd0, head.entry};
          build_byte[3] = {4'd0, head.generation};
          for (int i = 0; i < 6; i++) begin
            build_byte[4 + i] = line_address[47 - 8 * i -: 8];
          end
          if (head.write) begin
            build_byte[10] = {6'd0, head.chunk};
            build_byte[12] = head.mask[15:8];
            build_byte[13] = head.mask[7:0];
          end
        end
      end
      2'd2: begin
        if (build_reply) begin
          build_byte[0] = stale_count[15:8];
          build_byte[1] = stale_count[7:0];
          build_byte[2] = bad_count[15:8];
          build_byte[3] = bad_count[7:0];
          build_byte[4] = 8'(MISS_ENTRIES);
        end else if (head.write) begin
          for (int i = 0; i < 16; i++) begin
            build_byte[i] = head.data[8 * i +: 8];
          end
        end
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      build_data[8 * i +: 8] = build_byte[i];
    end
  end

  // output beat register
  fmc_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (build),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    tx_wr_data <= build_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_end <= 1'b0;
      out_reply <= 1'b0;
    end else begin
      out_valid <= build;
      out_end <= build && build_index == 2'd3;
      out_reply <= build_reply;
    end
  end

  assign tx_wr_en = out_valid && tx_wr_run;
  assign tx_wr_end = out_end;
  assign tx_wr_side = out_end;
  assign reply_sent = tx_wr_en && out_end && out_reply;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(frame_valid && queue_count == 3'(QUEUE_DEPTH)));
    end
  end

endmodule
