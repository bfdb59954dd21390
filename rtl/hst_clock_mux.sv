// Test clock multiplexer on a library mux cell.
module hst_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk
);

  sg13g2_mux2_1 u_cell (
    .X  (clk),
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select_test)
  );

endmodule
