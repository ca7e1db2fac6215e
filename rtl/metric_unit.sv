// Pair metrics of a finished integration. Taps arrive one at a time: prompt
// first, then each early and late tap of the symmetric pairs. Every tap goes
// through m(I, Q) = max(|I|, |Q|) + min(|I|, |Q|) / 2 in four registered
// steps, the first of which only registers the tap near the strips' read mux. Prompt's m is then multiplied by the two fractions, one bit a cycle,
// and each late tap's difference and sum with its early tap are compared
// against them.
module metric_unit
  import corr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_enable,
  input  logic                 start,
  input  logic                 tap_valid,
  input  logic [ACC_WIDTH-1:0] tap_i,
  input  logic [ACC_WIDTH-1:0] tap_q,
  input  logic [7:0]           diff_fraction,
  input  logic [7:0]           sum_fraction,
  output logic                 tap_ready,
  output logic                 flags_valid,
  output logic [15:0]          flags
);

  localparam int PAIRS = (NUM_TAPS - 1) / 2;

  typedef enum logic [2:0] {
    IDLE,
    ABSOLUTE,
    MAGNITUDE,
    ORDER,
    METRIC,
    MULTIPLY,
    COMPARE
  } step_t;

  step_t                step_q;
  logic                 prompt_q;
  logic                 late_q;
  logic [3:0]           pair_q;
  logic [2:0]           bit_q;
  logic [ACC_WIDTH-1:0] tap_i_q;
  logic [ACC_WIDTH-1:0] tap_q_q;
  logic [ACC_WIDTH-1:0] abs_i_q;
  logic [ACC_WIDTH-1:0] abs_q_q;
  logic [ACC_WIDTH-1:0] larger_q;
  logic [ACC_WIDTH-1:0] smaller_q;
  logic [ACC_WIDTH-1:0] metric_q;
  logic [ACC_WIDTH-1:0] prompt_metric_q;
  logic [ACC_WIDTH-1:0] early_metric_q;
  logic [ACC_WIDTH-1:0] diff_limit_q;
  logic [ACC_WIDTH-1:0] sum_limit_q;
  logic                 prompt_load;
  logic                 prompt_clk;
  logic                 limit_load;
  logic                 limit_clk;
  logic                 early_load;
  logic                 early_clk;
  logic [7:0]           diff_bits_q;
  logic [7:0]           sum_bits_q;
  logic                 diff_bit;
  logic                 sum_bit;
  logic [ACC_WIDTH-1:0] diff_partial;
  logic [ACC_WIDTH-1:0] sum_partial;
  logic [ACC_WIDTH:0]   difference_q;
  logic [ACC_WIDTH:0]   total_q;
  logic [ACC_WIDTH-1:0] distance;
  logic [15:0]          flags_q;
  logic                 done_q;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= IDLE;
      prompt_q <= 1'b1;
      late_q <= 1'b0;
      pair_q <= 4'd0;
      bit_q <= 3'd0;
      done_q <= 1'b0;
    end else if (start) begin
      step_q <= IDLE;
      prompt_q <= 1'b1;
      late_q <= 1'b0;
      pair_q <= 4'd0;
      bit_q <= 3'd0;
      done_q <= 1'b0;
    end else begin
      case (step_q)
        IDLE: begin
          if (tap_valid) begin
            step_q <= ABSOLUTE;
          end
        end

        ABSOLUTE: begin
          step_q <= MAGNITUDE;
        end

        MAGNITUDE: begin
          step_q <= ORDER;
        end

        ORDER: begin
          step_q <= METRIC;
        end

        METRIC: begin
          if (prompt_q) begin
            step_q <= MULTIPLY;
            bit_q <= 3'd0;
          end else if (late_q) begin
            step_q <= COMPARE;
          end else begin
            step_q <= IDLE;
            late_q <= 1'b1;
          end
        end

        MULTIPLY: begin
          bit_q <= bit_q + 3'd1;
          if (bit_q == 3'd7) begin
            step_q <= IDLE;
            prompt_q <= 1'b0;
          end
        end

        // COMPARE
        default: begin
          step_q <= IDLE;
          late_q <= 1'b0;
          pair_q <= pair_q + 4'd1;
          done_q <= pair_q == 4'(PAIRS - 1);
        end
      endcase
    end
  end

  assign tap_ready = step_q == IDLE && !done_q;

  // magnitude
  // The magnitude steps load every cycle; the sequence reads each at its step.
  always_ff @(posedge clk) begin
    tap_i_q <= tap_i;
    tap_q_q <= tap_q;
    abs_i_q <= tap_i_q[ACC_WIDTH-1] ? -tap_i_q : tap_i_q;
    abs_q_q <= tap_q_q[ACC_WIDTH-1] ? -tap_q_q : tap_q_q;
    larger_q <= abs_i_q > abs_q_q ? abs_i_q : abs_q_q;
    smaller_q <= abs_i_q > abs_q_q ? abs_q_q : abs_i_q;
    metric_q <= larger_q + (smaller_q >> 1);
  end

  // fractions of prompt
  // Adding the multiplicand for each fraction bit, least significant first, and
  // halving after each step leaves exactly floor(m * fraction / 256). We halve
  // both addends and carry in their dropped low bits, so the sum stays 24 bits.
  // The fractions are shifted out of registers, so no bit select on bit_q
  // sits ahead of the adders.
  assign diff_bit = diff_bits_q[0];
  assign sum_bit = sum_bits_q[0];
  assign diff_partial = (diff_limit_q >> 1) + (diff_bit ? prompt_metric_q >> 1 : '0)
                      + ACC_WIDTH'(diff_bit && diff_limit_q[0] && prompt_metric_q[0]);
  assign sum_partial = (sum_limit_q >> 1) + (sum_bit ? prompt_metric_q >> 1 : '0)
                     + ACC_WIDTH'(sum_bit && sum_limit_q[0] && prompt_metric_q[0]);

  assign prompt_load = step_q == METRIC && prompt_q;
  assign limit_load = prompt_load || step_q == MULTIPLY;
  assign early_load = step_q == METRIC && !prompt_q && !late_q;

  clock_gate u_prompt_gate (
    .clk         (clk),
    .enable      (prompt_load),
    .test_enable (scan_enable),
    .gated_clk   (prompt_clk)
  );

  always_ff @(posedge prompt_clk) begin
    prompt_metric_q <= metric_q;
  end

  clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (limit_load),
    .test_enable (scan_enable),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    diff_limit_q <= prompt_load ? '0 : diff_partial;
    sum_limit_q <= prompt_load ? '0 : sum_partial;
    diff_bits_q <= prompt_load ? diff_fraction : diff_bits_q >> 1;
    sum_bits_q <= prompt_load ? sum_fraction : sum_bits_q >> 1;
  end

  // pairs
  clock_gate u_early_gate (
    .clk         (clk),
    .enable      (early_load),
    .test_enable (scan_enable),
    .gated_clk   (early_clk)
  );

  always_ff @(posedge early_clk) begin
    early_metric_q <= metric_q;
  end

  always_ff @(posedge clk) begin
    difference_q <= {1'b0, early_metric_q} - {1'b0, metric_q};
    total_q <= {1'b0, early_metric_q} + {1'b0, metric_q};
  end

  assign distance = difference_q[ACC_WIDTH] ? ACC_WIDTH'(-difference_q) : difference_q[ACC_WIDTH-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_q <= 16'h0;
    end else if (start) begin
      flags_q <= 16'h0;
    end else if (step_q == COMPARE && pair_q < 4'd8) begin
      flags_q[2 * pair_q[2:0]] <= distance > diff_limit_q;
      flags_q[2 * pair_q[2:0] + 1] <= total_q < {1'b0, sum_limit_q};
    end
  end

  assign flags = flags_q;
  assign flags_valid = done_q;

endmodule
