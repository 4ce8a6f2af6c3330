`timescale 1ps/1ps

module clock_cells_tb;

  int unsigned errors = 0;

  logic clk = 1'b0;
  logic clk_test = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic select = 1'b0;
  logic gated_clk;
  logic clk_out;

  fmc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fmc_clock_mux u_mux (
    .clk_func (clk),
    .clk_test (clk_test),
    .select   (select),
    .clk_out  (clk_out)
  );

  always #500 clk = ~clk;
  always #5000 clk_test = ~clk_test;

  // the gate passes an edge when either enable was 1 while the clock was low
  logic expected_open = 1'b0;
  int unsigned gated_edges = 0;
  int unsigned expected_edges = 0;
  time rise_time;

  initial begin
    #499;
    expected_open = enable || test_enable;
  end

  always @(negedge clk) begin
    #499;
    expected_open = enable || test_enable;
  end

  always @(posedge clk) begin
    if (expected_open) begin
      expected_edges++;
    end
  end

  always @(posedge gated_clk) begin
    gated_edges++;
    rise_time = $time;
    if (!clk) begin
      $error("gated clock rose while the clock was low");
      errors++;
    end
  end

  always @(negedge gated_clk) begin
    if ($time - rise_time != 500) begin
      $error("gated clock pulse of %0t ps", $time - rise_time);
      errors++;
    end
  end

  // the mux output follows the selected clock
  always @(clk or clk_test or select) begin
    #1;
    if (clk_out !== (select ? clk_test : clk)) begin
      $error("mux output %b with select %b", clk_out, select);
      errors++;
    end
  end

  initial begin
    // enable changes at every phase of the clock, high and low
    for (int unsigned step = 0; step < 400; step++) begin
      #(137 + step % 29);
      if ($time % 500 < 3 || $time % 500 > 497) begin
        #5;
      end
      enable = ($urandom_range(1) == 1);
      if (step % 50 == 0) begin
        test_enable = ~test_enable;
      end
    end
    enable = 1'b0;
    test_enable = 1'b0;
    #2000;
    select = 1'b1;
    #40000;
    select = 1'b0;
    #2000;
    $display("gated edges %0d, expected %0d", gated_edges, expected_edges);
    if (errors == 0 && gated_edges == expected_edges && gated_edges > 20) begin
      $display("CLOCK CELLS TEST PASS");
    end else begin
      $display("CLOCK CELLS TEST FAIL (%0d errors)", errors);
      $fatal(1, "clock cells test failed");
    end
    $finish;
  end

endmodule
