// One sample lane of the carrier wipe-off: the lane phase addresses the sin/cos
// tables, then the sample is mixed with the carrier. The mix is registered, and its
// negation is formed once here for all the tap adder trees, which only select.
module wipeoff_lane
  import corr_pkg::*;
(
  input  logic                        clk,
  input  logic [4:0]                  lane_phase,
  input  logic [7:0]                  sample,

  output logic signed [MIX_WIDTH-1:0] mixed_i,
  output logic signed [MIX_WIDTH-1:0] mixed_q,
  output logic signed [MIX_WIDTH-1:0] negated_i,
  output logic signed [MIX_WIDTH-1:0] negated_q
);

  logic signed [3:0]           cosine_q;
  logic signed [3:0]           sine_q;
  logic signed [3:0]           sample_i;
  logic signed [3:0]           sample_q;
  logic signed [MIX_WIDTH-1:0] i_cosine;
  logic signed [MIX_WIDTH-1:0] q_sine;
  logic signed [MIX_WIDTH-1:0] q_cosine;
  logic signed [MIX_WIDTH-1:0] i_sine;
  logic signed [MIX_WIDTH-1:0] wiped_i;
  logic signed [MIX_WIDTH-1:0] wiped_q;

  // carrier tables
  always_ff @(posedge clk) begin
    cosine_q <= COS_TABLE[lane_phase];
    sine_q <= SIN_TABLE[lane_phase];
  end

  // complex mix
  assign sample_i = signed'(sample[3:0]);
  assign sample_q = signed'(sample[7:4]);

  assign i_cosine = sample_i * cosine_q;
  assign q_sine = sample_q * sine_q;
  assign q_cosine = sample_q * cosine_q;
  assign i_sine = sample_i * sine_q;

  assign wiped_i = i_cosine + q_sine;
  assign wiped_q = q_cosine - i_sine;

  always_ff @(posedge clk) begin
    mixed_i <= wiped_i;
    mixed_q <= wiped_q;
  end

  assign negated_i = -mixed_i;
  assign negated_q = -mixed_q;

endmodule
