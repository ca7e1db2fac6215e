// Reset synchronizer: asynchronous assertion, release after two clk edges
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In test mode both stages sit in scan chains, so the pad reset is passed
  // straight through and no register's reset follows chain data. The bypass is
  // a kit cell, as in clock_mux, so that the constraints' case analysis on
  // test_mode holds its select and the crossing search sees only the
  // synchronized reset in functional and BIST use.
  sg13g2_mux2_2 u_bypass (
    .A0 (stage2_q),
    .A1 (arst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
