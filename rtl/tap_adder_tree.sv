// Eight-lane sum of one tap's I or Q. Each lane adds its wiped-off sample, the
// negation or nothing, as the tap value says. The first two adder levels are
// registered, and the last level feeds the pre-sum accumulator.
module tap_adder_tree
  import corr_pkg::*;
(
  input  logic                         clk,
  input  logic signed [MIX_WIDTH-1:0]  lane_value [LANE_COUNT],
  input  logic signed [MIX_WIDTH-1:0]  lane_negated [LANE_COUNT],
  input  logic [LANE_COUNT-1:0]        lane_enable,
  input  logic [LANE_COUNT-1:0]        lane_negative,

  output logic signed [TREE_WIDTH-1:0] tree_sum
);

  logic signed [MIX_WIDTH-1:0]  term [LANE_COUNT];
  logic signed [MIX_WIDTH:0]    pair_sum [LANE_COUNT/2];
  logic signed [MIX_WIDTH+1:0]  quad_sum [LANE_COUNT/4];
  logic signed [MIX_WIDTH+1:0]  quad_sum_q [LANE_COUNT/4];

  // tap value times sample
  for (genvar k = 0; k < LANE_COUNT; k++) begin : g_term
    always_comb begin
      if (!lane_enable[k]) begin
        term[k] = '0;
      end else if (lane_negative[k]) begin
        term[k] = lane_negated[k];
      end else begin
        term[k] = lane_value[k];
      end
    end
  end

  // levels one and two
  for (genvar i = 0; i < LANE_COUNT/2; i++) begin : g_pair
    assign pair_sum[i] = (MIX_WIDTH+1)'(term[2*i]) + (MIX_WIDTH+1)'(term[2*i+1]);
  end

  for (genvar i = 0; i < LANE_COUNT/4; i++) begin : g_quad
    assign quad_sum[i] = (MIX_WIDTH+2)'(pair_sum[2*i]) + (MIX_WIDTH+2)'(pair_sum[2*i+1]);
  end

  always_ff @(posedge clk) begin
    quad_sum_q <= quad_sum;
  end

  // level three
  assign tree_sum = TREE_WIDTH'(quad_sum_q[0]) + TREE_WIDTH'(quad_sum_q[1]);

endmodule
