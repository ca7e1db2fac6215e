// Code NCO of the channel datapath, and the slot sequence. In the eight cycles
// between state_in_valid and the slot it forms the effective code rate, with the
// aiding product built four gain bits per cycle and the code rate added in the last
// step. The code fraction of word j is held one cycle before the word's samples
// arrive, and the lane positions are registered behind it. Every timing pulse of the
// channel datapath is a tap of one shift register.
module code_nco
  import corr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        datapath_reset,
  input  logic        scan_enable,

  input  logic        state_in_valid,
  input  logic        state_in_active,
  input  logic [3:0]  state_in_channel,
  input  logic        state_in_bank,
  input  logic        state_in_first,
  input  logic [31:0] state_in_code_frac,
  input  logic [31:0] state_in_code_rate,
  input  logic [31:0] incoming_freq,

  input  logic [31:0] aid_center,
  input  logic [15:0] aid_gain,

  output logic        phase_load,
  output logic        phase_store,
  output logic        code_load,
  output logic        code_store,
  output logic        slot_active,
  output logic        chip_advance,
  output logic [6:0]  lane_position [LANE_COUNT],

  output logic        state_out_valid,
  output logic [3:0]  state_out_channel,
  output logic [31:0] state_out_code_frac,
  output logic        done_bank,
  output logic        done_first
);

  // slot sequence taps, with the cycle relative to slot_start
  localparam int STEP_DIFFERENCE = 0;   // -7
  localparam int STEP_MULTIPLY = 1;     // -6 to -3
  localparam int STEP_LAST_DIGIT = 4;   // -3
  localparam int STEP_PHASE_LOAD = 4;   // -3
  localparam int STEP_CODE_LOAD = 5;    // -2
  localparam int STEP_SLOT_START = 7;   // 0
  localparam int STEP_PHASE_STORE = 12; // 5
  localparam int STEP_CODE_STORE = 13;  // 6
  localparam int STEP_STATE_OUT = 14;   // 7

  localparam logic signed [33:0] RATE_LIMIT = 34'sd536870912;

  logic [STEP_STATE_OUT:0] slot_step;
  logic                    incoming_clk;
  logic [31:0]             incoming_frac;
  logic [31:0]             incoming_rate;
  logic [3:0]              incoming_channel;
  logic                    incoming_bank;
  logic                    incoming_first;
  logic                    difference_clk;
  logic signed [31:0]      aid_difference;
  logic                    multiply;
  logic                    last_digit;
  logic [3:0]              gain_digit;
  logic signed [45:0]      aid_base;
  logic signed [45:0]      aid_row [4];
  logic signed [45:0]      aid_rate;
  logic signed [45:0]      aid_total;
  logic                    product_clk;
  logic signed [33:0]      rate_sum;
  logic [29:0]             rate_clamped;
  logic                    rate_clk;
  logic [29:0]             rate;
  logic [31:0]             rate_three;
  logic [31:0]             rate_five;
  logic [31:0]             rate_seven;
  logic [3:0]              current_channel;
  logic                    current_bank;
  logic                    current_first;
  logic [31:0]             frac;
  logic [32:0]             frac_step;
  logic                    store_clk;

  // slot sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_step <= '0;
    end else if (datapath_reset) begin
      slot_step <= '0;
    end else begin
      slot_step <= {slot_step[STEP_STATE_OUT-1:0], state_in_valid & state_in_active};
    end
  end

  assign multiply = |slot_step[STEP_LAST_DIGIT:STEP_MULTIPLY];
  assign last_digit = slot_step[STEP_LAST_DIGIT];
  assign phase_load = slot_step[STEP_PHASE_LOAD];
  assign code_load = slot_step[STEP_CODE_LOAD];
  assign slot_active = slot_step[STEP_SLOT_START];
  assign phase_store = slot_step[STEP_PHASE_STORE];
  assign code_store = slot_step[STEP_CODE_STORE];
  assign state_out_valid = slot_step[STEP_STATE_OUT];

  // next slot's state
  clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (state_in_valid),
    .test_enable (scan_enable),
    .gated_clk   (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    incoming_frac <= state_in_code_frac;
    incoming_rate <= state_in_code_rate;
    incoming_channel <= state_in_channel;
    incoming_bank <= state_in_bank;
    incoming_first <= state_in_first;
  end

  // aiding frequency offset
  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (slot_step[STEP_DIFFERENCE]),
    .test_enable (scan_enable),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    aid_difference <= incoming_freq - aid_center;
  end

  // aiding product, low gain digit first
  always_comb begin
    gain_digit = '0;
    for (int i = 0; i < 4; i++) begin
      gain_digit |= aid_gain[4*i +: 4] & {4{slot_step[STEP_MULTIPLY+i]}};
    end
  end

  assign aid_base = slot_step[STEP_MULTIPLY] ? '0 : 46'(rate_sum);

  for (genvar i = 0; i < 4; i++) begin : g_row
    assign aid_row[i] = gain_digit[i] ? 46'(aid_difference) <<< i : '0;
  end

  // The code rate enters the last step at 2^12, so the final shift by 12 leaves
  // code_rate + (product >>> 24) exactly.
  assign aid_rate = last_digit ? 46'({incoming_rate, 12'h000}) : '0;

  assign aid_total = aid_base + aid_row[0] + aid_row[1] + aid_row[2] + aid_row[3] + aid_rate;

  // partial product, then the unclamped rate
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (multiply),
    .test_enable (scan_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (last_digit) begin
      rate_sum <= 34'(aid_total >>> 12);
    end else begin
      rate_sum <= 34'(aid_total >>> 4);
    end
  end

  // rate clamp
  always_comb begin
    if (rate_sum < 0) begin
      rate_clamped = '0;
    end else if (rate_sum > RATE_LIMIT) begin
      rate_clamped = 30'(RATE_LIMIT);
    end else begin
      rate_clamped = rate_sum[29:0];
    end
  end

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (code_load),
    .test_enable (scan_enable),
    .gated_clk   (rate_clk)
  );

  // The odd multiples of the rate are formed once per slot, so each lane's
  // position is a two-input add.
  always_ff @(posedge rate_clk) begin
    rate <= rate_clamped;
    rate_three <= {2'b00, rate_clamped} + {1'b0, rate_clamped, 1'b0};
    rate_five <= {2'b00, rate_clamped} + {rate_clamped, 2'b00};
    rate_seven <= {rate_clamped, 2'b00} + {1'b0, rate_clamped, 1'b0} + {2'b00, rate_clamped};
    current_channel <= incoming_channel;
    current_bank <= incoming_bank;
    current_first <= incoming_first;
  end

  // code phase recurrence
  assign frac_step = {1'b0, frac} + {rate, 3'b000};
  assign chip_advance = frac_step[32];

  always_ff @(posedge clk) begin
    if (code_load) begin
      frac <= incoming_frac;
    end else begin
      frac <= frac_step[31:0];
    end
  end

  // lane positions in 1/64 chip from the current chip
  for (genvar k = 0; k < LANE_COUNT; k++) begin : g_lane
    localparam logic [2:0] LANE = 3'(k);

    logic [31:0] multiple;
    logic [32:0] lane_sum;

    always_comb begin
      case (LANE)
        3'd0: multiple = '0;
        3'd1: multiple = {2'b00, rate};
        3'd2: multiple = {1'b0, rate, 1'b0};
        3'd3: multiple = rate_three;
        3'd4: multiple = {rate, 2'b00};
        3'd5: multiple = rate_five;
        3'd6: multiple = {rate_three[30:0], 1'b0};
        default: multiple = rate_seven;
      endcase
    end

    assign lane_sum = {1'b0, frac} + {1'b0, multiple};

    always_ff @(posedge clk) begin
      lane_position[k] <= 7'(lane_sum >> 26);
    end
  end

  // state after the block
  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (code_store),
    .test_enable (scan_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    state_out_code_frac <= frac_step[31:0];
    state_out_channel <= current_channel;
    done_bank <= current_bank;
    done_first <= current_first;
  end

endmodule
