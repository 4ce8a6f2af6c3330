module fmc_host_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [127:0] host_req_data,

  input  logic         host_snp_valid,
  output logic         host_snp_ready,
  input  logic [127:0] host_snp_data,

  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [127:0] host_rsp_data,
  output logic [7:0]   host_rsp_tag,
  output logic [1:0]   host_rsp_kind,
  output logic         host_rsp_error,
  output logic         host_rsp_last,

  input  logic         req_wr_run,
  input  logic [6:0]   req_wr_free,
  output logic         req_wr_en,
  output logic [127:0] req_wr_data,
  output logic         req_wr_end,

  input  logic         snp_wr_run,
  input  logic         snp_wr_flushing,
  input  logic [6:0]   snp_wr_free,
  output logic         snp_wr_en,
  output logic [127:0] snp_wr_data,
  output logic         snp_wr_end,

  input  logic         rsp_rd_flushing,
  input  logic         rsp_rd_avail,
  output logic         rsp_rd_en,
  output logic         rsp_rd_end,
  input  logic [127:0] rsp_rd_data,
  input  logic [11:0]  rsp_rd_side
);

  localparam logic [1:0] OPCODE_STORE = 2'd1;

  logic         req_ready;
  logic         req_take;
  logic         req_owed;
  logic         req_owed_next;
  logic         req_fits_idle;
  logic         req_fits_taken;
  logic         req_held;
  logic [127:0] req_beat;
  logic         req_is_data;
  logic [7:0]   req_stamp;
  logic         req_store;
  logic         req_awaiting;
  logic         req_cut;

  logic         snp_ready;
  logic         snp_take;
  logic         snp_fits_idle;
  logic         snp_fits_taken;
  logic         snp_held;
  logic [127:0] snp_beat;
  logic [7:0]   snp_count;

  logic         rsp_arriving;
  logic         rsp_more;
  logic         rsp_active;
  logic         rsp_credit;
  logic         rsp_out_valid;
  logic [127:0] rsp_out_data;
  logic [11:0]  rsp_out_side;
  logic [127:0] rsp_spare_data [2];
  logic [11:0]  rsp_spare_side [2];
  logic         rsp_spare_head;
  logic [1:0]   rsp_spare_count;
  logic         rsp_tail_loaded;
  logic         rsp_tail_held;
  logic [1:0]   rsp_spare_write;
  logic         rsp_load;
  logic         rsp_out_clk;
  logic         rsp_spare_any;
  logic [1:0]   rsp_count_loaded;
  logic [1:0]   rsp_count_held;
  logic         rsp_unflushed;
  logic         rsp_read_stale;
  logic         rsp_fetch_stale;
  logic         rsp_spare_stale [2];
  logic         rsp_next_stale;
  logic         rsp_line_open;
  logic         rsp_keep;

  // The core reset gates the registered readies directly. Its synchronizer clears as soon as rst_core_n
  // falls, so from the next edge on nothing is taken but the data beat of a store whose header was.
  assign host_req_ready = req_ready && (core_rst_n || req_owed);
  assign host_snp_ready = snp_ready && core_rst_n;

  // request input register
  assign req_take       = host_req_valid && host_req_ready;

  // the link owes a data beat after a store header, and room for it was booked with the header
  assign req_owed_next  = req_take ? (!req_owed && (host_req_data[9:8] == OPCODE_STORE)) : req_owed;
  assign req_fits_idle  = req_wr_free >= 7'd2 + {6'd0, req_held};
  assign req_fits_taken = req_wr_free >= 7'd3 + {6'd0, req_held};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      req_owed  <= 1'b0;
      req_held  <= 1'b0;
    end else begin
      req_ready <= req_owed_next || (req_wr_run && (req_take ? req_fits_taken : req_fits_idle));
      req_owed  <= req_owed_next;
      req_held  <= req_take;
    end
  end

  always_ff @(posedge clk) begin
    req_beat    <= host_req_data;
    req_is_data <= req_owed;
    req_stamp   <= snp_count;
  end

  // request write, with the snoop count in the reserved top byte of every header
  assign req_store   = (req_beat[9:8] == OPCODE_STORE);
  assign req_wr_en   = req_held && !(req_is_data && req_cut);
  assign req_wr_end  = req_is_data || !req_store;
  assign req_wr_data = {req_is_data ? req_beat[127:120] : req_stamp, req_beat[119:0]};

  // a store header that missed the FIFO or was flushed takes its data beat down with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_awaiting <= 1'b0;
      req_cut      <= 1'b0;
    end else if (req_held && !req_is_data && req_store) begin
      req_awaiting <= 1'b1;
      req_cut      <= !req_wr_run;
    end else if (req_held && req_is_data) begin
      req_awaiting <= 1'b0;
      req_cut      <= 1'b0;
    end else if (req_awaiting && !req_wr_run) begin
      req_cut      <= 1'b1;
    end
  end

  // snoop input register and count
  assign snp_take       = host_snp_valid && host_snp_ready;
  assign snp_fits_idle  = snp_wr_free >= 7'd1 + {6'd0, snp_held};
  assign snp_fits_taken = snp_wr_free >= 7'd2 + {6'd0, snp_held};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_ready <= 1'b0;
      snp_held  <= 1'b0;
      snp_count <= '0;
    end else begin
      snp_ready <= snp_wr_run && (snp_take ? snp_fits_taken : snp_fits_idle);
      snp_held  <= snp_take;
      if (snp_wr_flushing) begin
        snp_count <= '0;
      end else if (snp_take) begin
        snp_count <= snp_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    snp_beat <= host_snp_data;
  end

  assign snp_wr_en   = snp_held;
  assign snp_wr_data = snp_beat;
  assign snp_wr_end  = 1'b1;

  // response fetch, which reads a started response to its last beat even during a flush
  assign rsp_credit    = !(rsp_out_valid && (rsp_spare_count[1] || (rsp_spare_count[0] && rsp_arriving)));
  assign rsp_active    = rsp_arriving ? !rsp_rd_side[0] : rsp_more;
  assign rsp_rd_en     = rsp_credit && (rsp_active || rsp_rd_avail);
  assign rsp_rd_end    = rsp_arriving && rsp_rd_side[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_arriving <= 1'b0;
      rsp_more     <= 1'b0;
    end else begin
      rsp_arriving <= rsp_rd_en;
      rsp_more     <= rsp_active && !rsp_rd_en;
    end
  end

  // beats fetched before the flush that follows a core reset are stale
  assign rsp_read_stale = !core_rst_n || (rsp_active ? rsp_fetch_stale : rsp_unflushed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_unflushed   <= 1'b0;
      rsp_fetch_stale <= 1'b0;
    end else begin
      rsp_unflushed   <= (rsp_unflushed || !core_rst_n) && !rsp_rd_flushing;
      rsp_fetch_stale <= rsp_rd_en ? rsp_read_stale : (rsp_fetch_stale || !core_rst_n);
    end
  end

  // output register and two spare entries
  assign rsp_load         = !rsp_out_valid || host_rsp_ready;
  assign rsp_spare_any    = (rsp_spare_count != 2'd0);
  assign rsp_count_loaded = rsp_spare_count - {1'b0, rsp_spare_any} + {1'b0, rsp_arriving && rsp_spare_any};
  assign rsp_count_held   = rsp_spare_count + {1'b0, rsp_arriving};
  assign rsp_tail_loaded  = rsp_spare_head ^ rsp_spare_any ^ rsp_count_loaded[0];
  assign rsp_tail_held    = rsp_spare_head ^ rsp_count_held[0];

  // only the response already on the port finishes, and stale beats pass through unseen
  assign rsp_next_stale   = !core_rst_n || (rsp_spare_any ? rsp_spare_stale[rsp_spare_head] : rsp_fetch_stale);
  assign rsp_line_open    = rsp_out_valid && !rsp_out_side[0];
  assign rsp_keep         = rsp_line_open || !rsp_next_stale;

  // ready arrives late, so it only selects between next states computed from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_out_valid   <= 1'b0;
      rsp_spare_head  <= 1'b0;
      rsp_spare_count <= '0;
      rsp_spare_write <= '0;
    end else if (rsp_load) begin
      rsp_out_valid   <= (rsp_spare_any || rsp_arriving) && rsp_keep;
      rsp_spare_head  <= rsp_spare_head ^ rsp_spare_any;
      rsp_spare_count <= rsp_count_loaded;
      rsp_spare_write <= {rsp_rd_en && rsp_tail_loaded, rsp_rd_en && !rsp_tail_loaded};
    end else begin
      rsp_spare_count <= rsp_count_held;
      rsp_spare_write <= {rsp_rd_en && rsp_tail_held, rsp_rd_en && !rsp_tail_held};
    end
  end

  // the output beat is clock gated, so that ready reaches only the gate's enable and not every data flop
  fmc_clock_gate u_rsp_out_gate (
    .clk         (clk),
    .enable      (rsp_load),
    .test_enable (scan_en),
    .gated_clk   (rsp_out_clk)
  );

  always_ff @(posedge rsp_out_clk) begin
    if (rsp_spare_any) begin
      rsp_out_data <= rsp_spare_data[rsp_spare_head];
    end else begin
      rsp_out_data <= rsp_rd_data;
    end
  end

  // The control bits of the beat are reset. The gate passes that reset because an empty output always loads.
  always_ff @(posedge rsp_out_clk) begin
    if (!rst_n) begin
      rsp_out_side <= '0;
    end else if (rsp_spare_any) begin
      rsp_out_side <= rsp_spare_side[rsp_spare_head];
    end else begin
      rsp_out_side <= rsp_rd_side;
    end
  end

  // every fetched beat is also written to the spare slot at the tail, which is kept only if not passed on
  always_ff @(posedge clk) begin
    if (rsp_spare_write[0]) begin
      rsp_spare_data[0] <= rsp_rd_data;
      rsp_spare_side[0] <= rsp_rd_side;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_spare_write[1]) begin
      rsp_spare_data[1] <= rsp_rd_data;
      rsp_spare_side[1] <= rsp_rd_side;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_spare_stale[0] <= 1'b0;
      rsp_spare_stale[1] <= 1'b0;
    end else begin
      rsp_spare_stale[0] <= rsp_spare_write[0] ? (rsp_fetch_stale || !core_rst_n) : (rsp_spare_stale[0] || !core_rst_n);
      rsp_spare_stale[1] <= rsp_spare_write[1] ? (rsp_fetch_stale || !core_rst_n) : (rsp_spare_stale[1] || !core_rst_n);
    end
  end

  assign host_rsp_valid = rsp_out_valid;
  assign host_rsp_data  = rsp_out_data;
  assign host_rsp_tag   = rsp_out_side[11:4];
  assign host_rsp_kind  = rsp_out_side[3:2];
  assign host_rsp_error = rsp_out_side[1];
  assign host_rsp_last  = rsp_out_side[0];

endmodule
