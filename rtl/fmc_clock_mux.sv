module fmc_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // the library has no 2:1 mux, so an and-or cell takes each clock with its select phase
  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_test),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
