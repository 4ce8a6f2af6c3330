module fmc_eth_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apply_valid,
  input  logic [15:0] apply_session,
  input  logic [47:0] apply_slice_mac,
  input  logic [47:0] apply_server_mac,
  input  logic [15:0] apply_ether_type,
  input  logic [15:0] apply_tick_period,
  input  logic [7:0]  apply_timeout,
  input  logic        apply_enable,

  input  logic        count_stale,
  input  logic        count_bad,

  input  logic        reply_taken,
  input  logic        reply_sent,
  output logic        reply_pending,
  output logic        reply_refused,

  output logic [47:0] slice_mac,
  output logic [47:0] server_mac,
  output logic [15:0] ether_type,
  output logic [15:0] session,
  output logic        session_valid,
  output logic [15:0] tick_period,
  output logic [7:0]  timeout,
  output logic        active,
  output logic        restarted,
  output logic [15:0] stale_count,
  output logic [15:0] bad_count
);

  localparam logic [47:0] SLICE_MAC_RESET = 48'h02_00_00_00_00_01;
  localparam logic [47:0] SERVER_MAC_RESET = 48'h02_00_00_00_00_02;
  localparam logic [15:0] ETHER_TYPE_RESET = 16'h88B5;
  localparam logic [15:0] TICK_PERIOD_RESET = 16'd1024;
  localparam logic [7:0] TIMEOUT_RESET = 8'd255;

  logic apply_accept;
  logic enable;
  logic config_clk;

  // a session of zero is refused and changes nothing
  assign apply_accept = apply_valid && apply_session != 16'd0;

  // configuration bank
  fmc_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (apply_accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      slice_mac <= SLICE_MAC_RESET;
      server_mac <= SERVER_MAC_RESET;
      ether_type <= ETHER_TYPE_RESET;
      tick_period <= TICK_PERIOD_RESET;
      timeout <= TIMEOUT_RESET;
      enable <= 1'b0;
      session <= 16'd0;
      session_valid <= 1'b0;
    end else begin
      slice_mac <= apply_slice_mac;
      server_mac <= apply_server_mac;
      ether_type <= apply_ether_type;
      tick_period <= apply_tick_period;
      timeout <= apply_timeout;
      enable <= apply_enable;
      session <= apply_session;
      session_valid <= 1'b1;
    end
  end

  assign active = enable && session_valid;

  // frame counts, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_count <= 16'd0;
    end else if (count_stale && stale_count != 16'hFFFF) begin
      stale_count <= stale_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_count <= 16'd0;
    end else if (count_bad && bad_count != 16'hFFFF) begin
      bad_count <= bad_count + 16'd1;
    end
  end

  // reply state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_pending <= 1'b0;
      reply_refused <= 1'b0;
    end else if (apply_valid) begin
      reply_pending <= 1'b1;
      reply_refused <= !apply_accept;
    end else if (reply_taken) begin
      reply_pending <= 1'b0;
    end
  end

  // the flag survives until a reply has been written whole into the tx FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restarted <= 1'b1;
    end else if (reply_sent) begin
      restarted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(apply_valid && reply_pending));
    end
  end

endmodule
