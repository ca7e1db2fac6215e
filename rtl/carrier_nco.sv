// Carrier NCO of the channel datapath. The phase of word j is held two cycles
// before the word's samples arrive and advances by eight times the frequency per
// word. Lane k adds k times the frequency as a carry-save sum, which we resolve over
// two stages, first the carry out of the low half and the high half without it,
// then that carry wherever bits 26 to 16 pass it on to the table address.
module carrier_nco
  import corr_pkg::*;
(
  input  logic        clk,
  input  logic        scan_enable,

  input  logic        state_in_valid,
  input  logic [31:0] state_in_carrier_phase,
  input  logic [31:0] state_in_carrier_freq,
  input  logic        phase_load,
  input  logic        phase_store,

  output logic [31:0] incoming_freq,
  output logic [4:0]  lane_phase [LANE_COUNT],
  output logic [31:0] state_out_carrier_phase
);

  logic        incoming_clk;
  logic [31:0] incoming_phase;
  logic        freq_clk;
  logic [31:0] freq;
  logic [31:0] phase;
  logic [31:0] phase_step;
  logic        store_clk;

  // next slot's state
  clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (state_in_valid),
    .test_enable (scan_enable),
    .gated_clk   (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    incoming_phase <= state_in_carrier_phase;
    incoming_freq <= state_in_carrier_freq;
  end

  // phase recurrence
  clock_gate u_freq_gate (
    .clk         (clk),
    .enable      (phase_load),
    .test_enable (scan_enable),
    .gated_clk   (freq_clk)
  );

  always_ff @(posedge freq_clk) begin
    freq <= incoming_freq;
  end

  assign phase_step = phase + {freq[28:0], 3'b000};

  always_ff @(posedge clk) begin
    if (phase_load) begin
      phase <= incoming_phase;
    end else begin
      phase <= phase_step;
    end
  end

  // state after the block
  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (phase_store),
    .test_enable (scan_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    state_out_carrier_phase <= phase_step;
  end

  // carry vector of a carry-save adder
  function automatic logic [31:0] save_carry_of(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    return {(a & b) | (a & c) | (b & c), 1'b0};
  endfunction

  // lane phases
  for (genvar k = 0; k < LANE_COUNT; k++) begin : g_lane
    localparam logic [2:0] LANE = 3'(k);

    logic [31:0] term_one;
    logic [31:0] term_two;
    logic [31:0] term_four;
    logic [31:0] first_sum;
    logic [31:0] first_carry;
    logic [31:0] save_sum;
    logic [31:0] save_carry;
    logic        low_carry;
    logic [15:0] high_sum;
    logic [4:0]  top_q;
    logic        propagate_q;
    logic        low_carry_q;

    assign term_one = LANE[0] ? freq : '0;
    assign term_two = LANE[1] ? {freq[30:0], 1'b0} : '0;
    assign term_four = LANE[2] ? {freq[29:0], 2'b00} : '0;

    // four operands to two
    assign first_sum = phase ^ term_one ^ term_two;
    assign first_carry = save_carry_of(phase[30:0], term_one[30:0], term_two[30:0]);
    assign save_sum = first_sum ^ first_carry ^ term_four;
    assign save_carry = save_carry_of(first_sum[30:0], first_carry[30:0], term_four[30:0]);

    // stage one, split at bit 16
    assign low_carry = 1'((17'(save_sum[15:0]) + 17'(save_carry[15:0])) >> 16);
    assign high_sum = save_sum[31:16] + save_carry[31:16];

    always_ff @(posedge clk) begin
      top_q <= high_sum[15:11];
      propagate_q <= &high_sum[10:0];
      low_carry_q <= low_carry;
    end

    // stage two, the low carry
    assign lane_phase[k] = top_q + {4'b0000, low_carry_q & propagate_q};
  end

endmodule
