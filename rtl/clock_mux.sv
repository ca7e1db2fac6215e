// Test clock select: clk_test replaces clk_func while test_mode is high
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  // A kit cell, so the constraints can name u_cell/X and its select pin.
  sg13g2_mux2_2 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
