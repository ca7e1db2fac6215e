// Block pre-sums of the tap trees. Each tree output is accumulated over the
// slot's eight words, and the total with word 7 goes straight into the holding
// bank, which drives the pre-sum bus until the next slot's total. Word j leaves the
// trees j + 2 cycles after slot_start.
module presum_bank
  import corr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         datapath_reset,
  input  logic                         scan_enable,

  input  logic                         slot_start,
  input  logic                         slot_active,
  input  logic [3:0]                   slot_channel,
  input  logic                         slot_bank,
  input  logic                         slot_first,
  input  logic signed [TREE_WIDTH-1:0] tree_i [TAP_COUNT],
  input  logic signed [TREE_WIDTH-1:0] tree_q [TAP_COUNT],

  output logic                         presum_valid,
  output logic [3:0]                   presum_channel,
  output logic                         presum_bank,
  output logic                         presum_first,
  output presum_t                      presum_i [TAP_COUNT],
  output presum_t                      presum_q [TAP_COUNT]
);

  // A block total is at most 64 x 72 in magnitude, so we keep 14 bits and the
  // bus's top bit copies the sign.
  localparam int TOTAL_WIDTH = 14;

  logic [1:0]                     start_delay;
  logic                           first_word;
  logic                           accumulating;
  logic [2:0]                     word_index;
  logic                           last_word;
  logic                           running_clk;
  logic                           datapath_reset_q;
  logic [TAP_COUNT-1:0]           clear_q;
  logic                           holding_clk;
  logic signed [TOTAL_WIDTH-1:0]  running_i [TAP_COUNT];
  logic signed [TOTAL_WIDTH-1:0]  running_q [TAP_COUNT];
  logic signed [TOTAL_WIDTH-1:0]  sum_i [TAP_COUNT];
  logic signed [TOTAL_WIDTH-1:0]  sum_q [TAP_COUNT];
  logic signed [TOTAL_WIDTH-1:0]  holding_i [TAP_COUNT];
  logic signed [TOTAL_WIDTH-1:0]  holding_q [TAP_COUNT];

  // word count
  assign first_word = start_delay[1];
  assign last_word = accumulating && word_index == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      accumulating <= 1'b0;
      word_index <= '0;
      presum_valid <= 1'b0;
    end else if (datapath_reset) begin
      start_delay <= '0;
      accumulating <= 1'b0;
      word_index <= '0;
      presum_valid <= 1'b0;
    end else begin
      start_delay <= {start_delay[0], slot_start & slot_active};
      if (first_word) begin
        accumulating <= 1'b1;
        word_index <= 3'd1;
      end else if (accumulating) begin
        accumulating <= !last_word;
        word_index <= word_index + 3'd1;
      end
      presum_valid <= last_word;
    end
  end

  // running sums
  // The running sums are cleared as the total leaves for the holding bank, and
  // in datapath reset, so a slot's first word adds to zero. Each tap has its
  // own registered clear, decoded a cycle ahead: one clear for all taps would
  // be a net of several hundred loads at the end of the adders' path.
  always_ff @(posedge clk) begin
    datapath_reset_q <= datapath_reset;
    for (int t = 0; t < TAP_COUNT; t++) begin
      clear_q[t] <= (accumulating && word_index == 3'd6) || datapath_reset;
    end
  end

  for (genvar t = 0; t < TAP_COUNT; t++) begin : g_sum
    assign sum_i[t] = running_i[t] + TOTAL_WIDTH'(tree_i[t]);
    assign sum_q[t] = running_q[t] + TOTAL_WIDTH'(tree_q[t]);
  end

  clock_gate u_running_gate (
    .clk         (clk),
    .enable      (first_word | accumulating | datapath_reset_q),
    .test_enable (scan_enable),
    .gated_clk   (running_clk)
  );

  always_ff @(posedge running_clk) begin
    for (int t = 0; t < TAP_COUNT; t++) begin
      running_i[t] <= clear_q[t] ? '0 : sum_i[t];
      running_q[t] <= clear_q[t] ? '0 : sum_q[t];
    end
  end

  // holding bank
  clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (last_word),
    .test_enable (scan_enable),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    presum_channel <= slot_channel;
    presum_bank <= slot_bank;
    presum_first <= slot_first;
    holding_i <= sum_i;
    holding_q <= sum_q;
  end

  for (genvar t = 0; t < TAP_COUNT; t++) begin : g_bus
    assign presum_i[t] = PRESUM_WIDTH'(holding_i[t]);
    assign presum_q[t] = PRESUM_WIDTH'(holding_q[t]);
  end

endmodule
