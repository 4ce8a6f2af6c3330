module fmc_mac_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  output logic         mac_tx_tvalid,
  input  logic         mac_tx_tready,
  output logic [127:0] mac_tx_tdata,
  output logic         mac_tx_tlast,

  input  logic         mac_rx_tvalid,
  output logic         mac_rx_tready,
  input  logic [127:0] mac_rx_tdata,
  input  logic [15:0]  mac_rx_tkeep,
  input  logic         mac_rx_tlast,

  input  logic         tx_rd_flushing,
  input  logic         tx_rd_avail,
  output logic         tx_rd_en,
  output logic         tx_rd_end,
  input  logic [127:0] tx_rd_data,
  input  logic [0:0]   tx_rd_side,

  input  logic         rx_wr_run,
  input  logic [6:0]   rx_wr_free,
  output logic         rx_wr_en,
  output logic [127:0] rx_wr_data,
  output logic [1:0]   rx_wr_side,
  output logic         rx_wr_end,
  output logic         rx_wr_rewind
);

  localparam logic [5:0] FRAME_BEATS_MAX = 6'd32;

  logic         tx_arriving;
  logic         tx_more;
  logic         tx_active;
  logic         tx_credit;
  logic         tx_out_valid;
  logic [127:0] tx_out_data;
  logic         tx_out_last;
  logic [127:0] tx_spare_data [2];
  logic         tx_spare_last [2];
  logic         tx_spare_head;
  logic [1:0]   tx_spare_count;
  logic         tx_tail_loaded;
  logic         tx_tail_held;
  logic [1:0]   tx_spare_write;
  logic         tx_load;
  logic         tx_out_clk;
  logic         tx_spare_any;
  logic [1:0]   tx_count_loaded;
  logic [1:0]   tx_count_held;
  logic         tx_unflushed;
  logic         tx_read_stale;
  logic         tx_fetch_stale;
  logic         tx_spare_stale [2];
  logic         tx_next_stale;
  logic         tx_frame_open;
  logic         tx_keep;

  logic         rx_ready;
  logic         rx_take;
  logic         rx_in_frame;
  logic         rx_in_frame_next;
  logic         rx_fits_idle;
  logic         rx_fits_taken;
  logic         rx_held;
  logic [127:0] rx_beat;
  logic [15:0]  rx_keep;
  logic         rx_last;
  logic         rx_first;
  logic         rx_writing;
  logic         rx_writing_now;
  logic         rx_oversize;
  logic [5:0]   rx_count;
  logic [5:0]   rx_count_next;
  logic         rx_at_limit;

  // tx fetch, which reads a started frame to its last beat even during a flush
  assign tx_credit    = !(tx_out_valid && (tx_spare_count[1] || (tx_spare_count[0] && tx_arriving)));
  assign tx_active    = tx_arriving ? !tx_rd_side[0] : tx_more;
  assign tx_rd_en     = tx_credit && (tx_active || tx_rd_avail);
  assign tx_rd_end    = tx_arriving && tx_rd_side[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_arriving <= 1'b0;
      tx_more     <= 1'b0;
    end else begin
      tx_arriving <= tx_rd_en;
      tx_more     <= tx_active && !tx_rd_en;
    end
  end

  // beats fetched before the flush that follows a core reset are stale
  assign tx_read_stale = !core_rst_n || (tx_active ? tx_fetch_stale : tx_unflushed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_unflushed   <= 1'b0;
      tx_fetch_stale <= 1'b0;
    end else begin
      tx_unflushed   <= (tx_unflushed || !core_rst_n) && !tx_rd_flushing;
      tx_fetch_stale <= tx_rd_en ? tx_read_stale : (tx_fetch_stale || !core_rst_n);
    end
  end

  // output register and two spare entries
  assign tx_load         = !tx_out_valid || mac_tx_tready;
  assign tx_spare_any    = (tx_spare_count != 2'd0);
  assign tx_count_loaded = tx_spare_count - {1'b0, tx_spare_any} + {1'b0, tx_arriving && tx_spare_any};
  assign tx_count_held   = tx_spare_count + {1'b0, tx_arriving};
  assign tx_tail_loaded  = tx_spare_head ^ tx_spare_any ^ tx_count_loaded[0];
  assign tx_tail_held    = tx_spare_head ^ tx_count_held[0];

  // only the frame already on the port finishes, and stale beats pass through unseen
  assign tx_next_stale   = !core_rst_n || (tx_spare_any ? tx_spare_stale[tx_spare_head] : tx_fetch_stale);
  assign tx_frame_open   = tx_out_valid && !tx_out_last;
  assign tx_keep         = tx_frame_open || !tx_next_stale;

  // ready arrives late, so it only selects between next states computed from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_out_valid   <= 1'b0;
      tx_spare_head  <= 1'b0;
      tx_spare_count <= '0;
      tx_spare_write <= '0;
    end else if (tx_load) begin
      tx_out_valid   <= (tx_spare_any || tx_arriving) && tx_keep;
      tx_spare_head  <= tx_spare_head ^ tx_spare_any;
      tx_spare_count <= tx_count_loaded;
      tx_spare_write <= {tx_rd_en && tx_tail_loaded, tx_rd_en && !tx_tail_loaded};
    end else begin
      tx_spare_count <= tx_count_held;
      tx_spare_write <= {tx_rd_en && tx_tail_held, tx_rd_en && !tx_tail_held};
    end
  end

  // the output beat is clock gated, so that ready reaches only the gate's enable and not every data flop
  fmc_clock_gate u_tx_out_gate (
    .clk         (clk),
    .enable      (tx_load),
    .test_enable (scan_en),
    .gated_clk   (tx_out_clk)
  );

  always_ff @(posedge tx_out_clk) begin
    if (tx_spare_any) begin
      tx_out_data <= tx_spare_data[tx_spare_head];
    end else begin
      tx_out_data <= tx_rd_data;
    end
  end

  // The control bits of the beat are reset. The gate passes that reset because an empty output always loads.
  always_ff @(posedge tx_out_clk) begin
    if (!rst_n) begin
      tx_out_last <= '0;
    end else if (tx_spare_any) begin
      tx_out_last <= tx_spare_last[tx_spare_head];
    end else begin
      tx_out_last <= tx_rd_side[0];
    end
  end

  // every fetched beat is also written to the spare slot at the tail, which is kept only if not passed on
  always_ff @(posedge clk) begin
    if (tx_spare_write[0]) begin
      tx_spare_data[0] <= tx_rd_data;
      tx_spare_last[0] <= tx_rd_side[0];
    end
  end

  always_ff @(posedge clk) begin
    if (tx_spare_write[1]) begin
      tx_spare_data[1] <= tx_rd_data;
      tx_spare_last[1] <= tx_rd_side[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_spare_stale[0] <= 1'b0;
      tx_spare_stale[1] <= 1'b0;
    end else begin
      tx_spare_stale[0] <= tx_spare_write[0] ? (tx_fetch_stale || !core_rst_n) : (tx_spare_stale[0] || !core_rst_n);
      tx_spare_stale[1] <= tx_spare_write[1] ? (tx_fetch_stale || !core_rst_n) : (tx_spare_stale[1] || !core_rst_n);
    end
  end

  assign mac_tx_tvalid = tx_out_valid;
  assign mac_tx_tdata  = tx_out_data;
  assign mac_tx_tlast  = tx_out_last;

  // The core reset gates the registered ready directly. Its synchronizer clears as soon as rst_core_n
  // falls, so from the next edge on only the rest of a frame already begun is taken.
  assign mac_rx_tready    = rx_ready && (core_rst_n || rx_in_frame);

  // rx input register, which starts a frame only with room for the longest frame kept
  assign rx_take          = mac_rx_tvalid && mac_rx_tready;
  assign rx_in_frame_next = rx_take ? !mac_rx_tlast : rx_in_frame;
  assign rx_fits_idle     = rx_wr_free >= 7'd32 + {6'd0, rx_held};
  assign rx_fits_taken    = rx_wr_free >= 7'd33 + {6'd0, rx_held};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready    <= 1'b0;
      rx_in_frame <= 1'b0;
      rx_held     <= 1'b0;
    end else begin
      rx_ready    <= rx_in_frame_next || (rx_wr_run && (rx_take ? rx_fits_taken : rx_fits_idle));
      rx_in_frame <= rx_in_frame_next;
      rx_held     <= rx_take;
    end
  end

  always_ff @(posedge clk) begin
    rx_beat  <= mac_rx_tdata;
    rx_keep  <= mac_rx_tkeep;
    rx_last  <= mac_rx_tlast;
    rx_first <= !rx_in_frame;
  end

  // rx write, which drops the beats after a flush or past the longest frame up to tlast
  assign rx_writing_now = rx_wr_run && (rx_first || rx_writing);
  assign rx_oversize    = rx_wr_run && rx_writing && !rx_first && rx_at_limit;
  assign rx_wr_en       = rx_held && rx_writing_now;
  assign rx_wr_rewind   = rx_held && rx_oversize;
  assign rx_wr_end      = rx_oversize || rx_last;

  // an oversize frame is rewound and replaced by a one-beat partial runt with zero data
  assign rx_wr_data = rx_oversize ? '0 : rx_beat;
  assign rx_wr_side = rx_oversize ? 2'b11 : {!(&rx_keep), rx_last};

  assign rx_count_next = rx_first ? 6'd1 : rx_count + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_writing  <= 1'b0;
      rx_count    <= '0;
      rx_at_limit <= 1'b0;
    end else if (rx_held) begin
      rx_writing  <= rx_writing_now && !rx_oversize && !rx_last;
      rx_count    <= rx_count_next;
      rx_at_limit <= (rx_count_next == FRAME_BEATS_MAX);
    end else begin
      rx_writing  <= rx_writing && rx_wr_run;
    end
  end

endmodule
