`timescale 1ps/1ps

module xcheck_tb;

  localparam time CORE_PERIOD = 1111;
  localparam time HOST_PERIOD = 1000;
  localparam time MAC_PERIOD = 1241;

  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic clk_mac = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_host_n = 1'b0;
  logic rst_mac_n = 1'b0;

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
  logic [7:0]   scan_out;

  // functional mode, every port idle and its far side ready
  marostica_fmc dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_host       (clk_host),
    .rst_host_n     (rst_host_n),
    .host_req_valid (1'b0),
    .host_req_ready (host_req_ready),
    .host_req_data  (128'd0),
    .host_snp_valid (1'b0),
    .host_snp_ready (host_snp_ready),
    .host_snp_data  (128'd0),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (1'b1),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_kind  (host_rsp_kind),
    .host_rsp_error (host_rsp_error),
    .host_rsp_last  (host_rsp_last),
    .clk_mac        (clk_mac),
    .rst_mac_n      (rst_mac_n),
    .mac_tx_tvalid  (mac_tx_tvalid),
    .mac_tx_tready  (1'b1),
    .mac_tx_tdata   (mac_tx_tdata),
    .mac_tx_tlast   (mac_tx_tlast),
    .mac_rx_tvalid  (1'b0),
    .mac_rx_tready  (mac_rx_tready),
    .mac_rx_tdata   (128'd0),
    .mac_rx_tkeep   (16'd0),
    .mac_rx_tlast   (1'b0),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // clocks, clk_mac a third of a period late
  initial begin
    #(MAC_PERIOD / 3);
    forever #(MAC_PERIOD / 2) clk_mac = ~clk_mac;
  end
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(HOST_PERIOD / 2) clk_host = ~clk_host;

  // resets
  // All three are asserted from the start, when every register is unknown, and each is released after
  // the specification's least length, two cycles of its own clock.
  bit checking = 1'b0;
  int core_cycles;
  time released;

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles)) begin
      core_cycles = 1000;
    end
    fork
      #(2 * CORE_PERIOD) rst_core_n = 1'b1;
      #(2 * HOST_PERIOD) rst_host_n = 1'b1;
      #(2 * MAC_PERIOD) rst_mac_n = 1'b1;
    join
    released = $time;
    checking = 1'b1;
    repeat (core_cycles) @(posedge clk_core);
    finish_check();
  end

  // control outputs
  // Each is sampled on the falling edge of the clock that launches it, from the release of the last
  // reset on.
  int unknown [string];
  time first_seen [string];
  logic [7:0] first_value [string];

  function automatic void note(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_seen[name] = $time;
        first_value[name] = value;
      end
      unknown[name]++;
    end
  endfunction

  always @(negedge clk_host) begin
    if (checking) begin
      note("host_req_ready", 8'(host_req_ready));
      note("host_snp_ready", 8'(host_snp_ready));
      note("host_rsp_valid", 8'(host_rsp_valid));
      note("host_rsp_kind", 8'(host_rsp_kind));
      note("host_rsp_error", 8'(host_rsp_error));
      note("host_rsp_last", 8'(host_rsp_last));
    end
  end

  always @(negedge clk_mac) begin
    if (checking) begin
      note("mac_tx_tvalid", 8'(mac_tx_tvalid));
      note("mac_tx_tlast", 8'(mac_tx_tlast));
      note("mac_rx_tready", 8'(mac_rx_tready));
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      note("scan_out", scan_out);
    end
  end

  task automatic finish_check();
    $display("resets released at %0t ps, outputs watched for %0d core cycles", released, core_cycles);
    foreach (unknown[name]) begin
      $display("%s unknown on %0d samples, first at %0t ps as %b", name, unknown[name], first_seen[name],
               first_value[name]);
    end
    if (unknown.num() != 0) begin
      $fatal(1, "XCHECK FAIL: %0d control outputs unknown after reset", unknown.num());
    end
    $display("XCHECK PASS");
    $finish;
  endtask

endmodule
