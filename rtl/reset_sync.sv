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
  // straight through and no register's reset follows chain data.
  assign rst_n_out = test_mode ? arst_n : stage2_q;

endmodule
