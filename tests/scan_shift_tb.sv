`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 256;
  localparam time PERIOD = 10000;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic         host_req_ready;
  logic         host_snp_ready;
  logic         host_rsp_valid;
  logic [127:0] host_rsp_data;
  logic [7:0]   host_rsp_tag;
  logic [1:0]   host_rsp_kind;
  logic         host_rsp_error;
  logic         host_rsp_last;
  logic         mac_tx_tvalid;
  logic [127:0] mac_tx_tdata;
  logic         mac_tx_tlast;
  logic         mac_rx_tready;

  // In shift mode every tree runs on scan_clk, and the functional clocks and ports are held still.
  marostica_fmc dut (
    .clk_core       (1'b0),
    .rst_core_n     (1'b1),
    .clk_host       (1'b0),
    .rst_host_n     (1'b1),
    .host_req_valid (1'b0),
    .host_req_ready (host_req_ready),
    .host_req_data  (128'd0),
    .host_snp_valid (1'b0),
    .host_snp_ready (host_snp_ready),
    .host_snp_data  (128'd0),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (1'b0),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_kind  (host_rsp_kind),
    .host_rsp_error (host_rsp_error),
    .host_rsp_last  (host_rsp_last),
    .clk_mac        (1'b0),
    .rst_mac_n      (1'b1),
    .mac_tx_tvalid  (mac_tx_tvalid),
    .mac_tx_tready  (1'b0),
    .mac_tx_tdata   (mac_tx_tdata),
    .mac_tx_tlast   (mac_tx_tlast),
    .mac_rx_tvalid  (1'b0),
    .mac_rx_tready  (mac_rx_tready),
    .mac_rx_tdata   (128'd0),
    .mac_rx_tkeep   (16'd0),
    .mac_rx_tlast   (1'b0),
    .scan_clk       (scan_clk),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  int length [CHAINS];
  int invert [CHAINS];
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int cycles;
  int seed;
  int failed;

  // The scan flop drives only QN, so a bit leaves a chain inverted once for every flop and inverter
  // that it passes. invertN gives the parity of that count for chain N.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])
          || length[chain] < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: no length or parity given for chain %0d", chain);
      end
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    cycles += MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      foreach (pattern[chain][bit_index]) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end

    // Bit k of a pattern is set on falling edge k and taken on the rising edge after it, so on falling
    // edge k the last flop of a chain of L flops shows bit k - L.
    for (int edge_index = 0; edge_index <= cycles; edge_index++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = edge_index - length[chain];
        if (source >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][source] ^ 1'(invert[chain]))) begin
            if (mismatches[chain] < 5) begin
              $display("chain %0d: on falling edge %0d scan_out is %b, expected %b", chain, edge_index,
                       scan_out[chain], pattern[chain][source] ^ 1'(invert[chain]));
            end
            mismatches[chain]++;
          end
        end
      end
      if (edge_index < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern[chain][edge_index];
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < MARGIN) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
