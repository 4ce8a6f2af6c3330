module fmc_async_fifo #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  output logic                  wr_run,
  output logic                  wr_flushing,
  output logic [6:0]            wr_free,
  input  logic                  wr_en,
  input  logic [127:0]          wr_data,
  input  logic [SIDE_WIDTH-1:0] wr_side,
  input  logic                  wr_end,
  input  logic                  wr_rewind,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_run,
  output logic                  rd_flushing,
  output logic                  rd_avail,
  input  logic                  rd_en,
  input  logic                  rd_end,
  output logic [127:0]          rd_data,
  output logic [SIDE_WIDTH-1:0] rd_side
);

  // flush handshake states, Gray coded
  localparam logic [1:0] RUN     = 2'b00;
  localparam logic [1:0] FLUSH   = 2'b01;
  localparam logic [1:0] CLEARED = 2'b11;
  localparam logic [1:0] WAIT    = 2'b10;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [1:0]            wr_state;
  logic [1:0]            wr_state_next;
  logic [1:0]            rd_state_seen;
  logic [6:0]            rd_count_seen;
  logic [6:0]            rd_beats_seen;
  logic [6:0]            wr_beats;
  logic [6:0]            wr_start;
  logic [6:0]            wr_count;
  logic [6:0]            wr_count_gray;
  logic                  wr_clear;
  logic                  wr_row_write;
  logic [5:0]            wr_row;
  logic                  wr_fire;
  logic                  wr_rewind_fire;
  logic                  wr_publish;
  logic [6:0]            wr_base;
  logic [6:0]            wr_beats_next;
  logic [6:0]            wr_count_next;
  logic [SIDE_WIDTH-1:0] side_rows [64];

  logic [1:0]            rd_state;
  logic [1:0]            rd_state_next;
  logic [1:0]            wr_state_seen;
  logic [6:0]            wr_count_seen;
  logic [6:0]            wr_published;
  logic [6:0]            rd_beats;
  logic [6:0]            rd_beats_next;
  logic [6:0]            rd_count_gray;
  logic [6:0]            rd_started;
  logic                  rd_in_transfer;
  logic                  rd_valid;
  logic                  rd_clear;
  logic                  rd_ending;
  logic                  rd_continuing;
  logic                  rd_fire;
  logic                  rd_start;
  logic [63:0]           rd_row_select;
  logic [SIDE_WIDTH-1:0] rd_side_row;

  // write end handshake
  fmc_sync #(.WIDTH(2)) u_rd_state_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_state),
    .q     (rd_state_seen)
  );

  // state bit 0 is set in FLUSH and CLEARED, bit 1 in CLEARED and WAIT
  assign wr_run      = (wr_state == RUN) && wr_rst_n && !rd_state_seen[0];
  assign wr_flushing = !wr_run;

  // reset walks the state one Gray step a cycle so the far end never sees two bits move
  always_comb begin
    wr_state_next = wr_state;
    if (!wr_rst_n) begin
      wr_state_next = {wr_state[1] | wr_state[0], 1'b1};
    end else begin
      case (wr_state)
        RUN: begin
          if (rd_state_seen[0]) begin
            wr_state_next = FLUSH;
          end
        end
        FLUSH: begin
          wr_state_next = CLEARED;
        end
        CLEARED: begin
          if (rd_state_seen[1]) begin
            wr_state_next = WAIT;
          end
        end
        default: begin
          if (!rd_state_seen[0]) begin
            wr_state_next = RUN;
          end
        end
      endcase
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_state <= wr_state_next;
  end

  // write pointers and published count
  fmc_sync #(.WIDTH(7)) u_rd_count_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_count_gray),
    .q     (rd_count_seen)
  );

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      rd_beats_seen <= '0;
    end else begin
      rd_beats_seen <= from_gray(rd_count_seen);
    end
  end

  // Rows are written on the state register alone, to keep the far end's state off the write enables. A row
  // written while the end leaves RUN is a free one and is never published.
  assign wr_clear       = (wr_state != RUN);
  assign wr_row_write   = wr_en && (wr_state == RUN);
  assign wr_row         = (wr_rewind && (wr_state == RUN)) ? wr_start[5:0] : wr_beats[5:0];
  assign wr_fire        = wr_en && wr_run;
  assign wr_rewind_fire = wr_rewind && wr_run;
  assign wr_base        = wr_rewind_fire ? wr_start : wr_beats;
  assign wr_beats_next  = wr_base + {6'd0, wr_fire};
  assign wr_publish     = wr_fire && wr_end;
  assign wr_count_next  = wr_count + 7'd1;
  assign wr_free        = 7'd64 - (wr_beats - rd_beats_seen);

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_beats      <= '0;
      wr_start      <= '0;
      wr_count      <= '0;
      wr_count_gray <= '0;
    end else begin
      wr_beats <= wr_beats_next;
      if (wr_publish) begin
        wr_start      <= wr_beats_next;
        wr_count      <= wr_count_next;
        wr_count_gray <= to_gray(wr_count_next);
      end
    end
  end

  // sideband rows
  always_ff @(posedge wr_clk) begin
    if (wr_row_write) begin
      side_rows[wr_row] <= wr_side;
    end
  end

  // payload
  fmc_sram_64x64 u_ram_lo (
    .wr_clk  (wr_clk),
    .wr_en   (wr_row_write),
    .wr_addr (wr_row),
    .wr_data (wr_data[63:0]),
    .rd_clk  (rd_clk),
    .rd_en   (rd_fire),
    .rd_addr (rd_beats[5:0]),
    .rd_data (rd_data[63:0])
  );

  fmc_sram_64x64 u_ram_hi (
    .wr_clk  (wr_clk),
    .wr_en   (wr_row_write),
    .wr_addr (wr_row),
    .wr_data (wr_data[127:64]),
    .rd_clk  (rd_clk),
    .rd_en   (rd_fire),
    .rd_addr (rd_beats[5:0]),
    .rd_data (rd_data[127:64])
  );

  // read end handshake
  fmc_sync #(.WIDTH(2)) u_wr_state_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_state),
    .q     (wr_state_seen)
  );

  assign rd_run      = (rd_state == RUN) && rd_rst_n && !wr_state_seen[0];
  assign rd_flushing = !rd_run;

  // a flush waits for the consumer to finish the transfer it has started
  always_comb begin
    rd_state_next = rd_state;
    if (!rd_rst_n) begin
      rd_state_next = {rd_state[1] | rd_state[0], 1'b1};
    end else begin
      case (rd_state)
        RUN: begin
          if (wr_state_seen[0]) begin
            rd_state_next = FLUSH;
          end
        end
        FLUSH: begin
          if (!rd_in_transfer) begin
            rd_state_next = CLEARED;
          end
        end
        CLEARED: begin
          if (wr_state_seen[1]) begin
            rd_state_next = WAIT;
          end
        end
        default: begin
          if (!wr_state_seen[0]) begin
            rd_state_next = RUN;
          end
        end
      endcase
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_state <= rd_state_next;
  end

  // read pointers and transfer tracking
  fmc_sync #(.WIDTH(7)) u_wr_count_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_count_gray),
    .q     (wr_count_seen)
  );

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      wr_published <= '0;
    end else begin
      wr_published <= from_gray(wr_count_seen);
    end
  end

  // rd_end comes with the data of a transfer's last beat, the cycle after its rd_en
  assign rd_ending     = rd_valid && rd_end;
  assign rd_continuing = rd_in_transfer && !rd_ending;
  assign rd_fire       = rd_en && rd_rst_n && (rd_continuing || rd_run);
  assign rd_start      = rd_fire && !rd_continuing;
  assign rd_beats_next = rd_beats + 7'd1;
  assign rd_avail      = rd_run && (wr_published != rd_started);
  assign rd_clear      = rd_state[1] || ((rd_state == FLUSH) && (!rd_rst_n || !rd_in_transfer));

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_beats       <= '0;
      rd_count_gray  <= '0;
      rd_started     <= '0;
      rd_in_transfer <= 1'b0;
      rd_valid       <= 1'b0;
    end else begin
      rd_in_transfer <= rd_rst_n && (rd_start || rd_continuing);
      rd_valid       <= rd_fire;
      if (rd_fire) begin
        rd_beats      <= rd_beats_next;
        rd_count_gray <= to_gray(rd_beats_next);
      end
      if (rd_start) begin
        rd_started <= rd_started + 7'd1;
      end
    end
  end

  // sideband rows are read under a one-hot copy of the read row, which avoids a deep binary mux, and are
  // held like the macro output
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_row_select <= 64'd1;
    end else if (rd_fire) begin
      rd_row_select <= {rd_row_select[62:0], rd_row_select[63]};
    end
  end

  always_comb begin
    rd_side_row = '0;
    for (int row = 0; row < 64; row++) begin
      rd_side_row = rd_side_row | (side_rows[row] & {SIDE_WIDTH{rd_row_select[row]}});
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_side <= '0;
    end else if (rd_fire) begin
      rd_side <= rd_side_row;
    end
  end

endmodule
