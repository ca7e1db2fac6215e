// C/A code generator of the channel datapath: G1 and G2, the four-chip window,
// the chip index and the epoch count. They step once for each chip that the code
// NCO passes, in the same cycle as its fraction.
module ca_code_gen (
  input  logic        clk,
  input  logic        scan_enable,

  input  logic        state_in_valid,
  input  logic [9:0]  state_in_g1,
  input  logic [9:0]  state_in_g2,
  input  logic [3:0]  state_in_window,
  input  logic [9:0]  state_in_chip_count,
  input  logic [15:0] state_in_epoch_count,
  input  logic        code_load,
  input  logic        code_store,
  input  logic        chip_advance,

  output logic [3:0]  lane_window,
  output logic [9:0]  state_out_g1,
  output logic [9:0]  state_out_g2,
  output logic [3:0]  state_out_window,
  output logic [9:0]  state_out_chip_count,
  output logic [15:0] state_out_epoch_count,
  output logic        state_out_epoch_seen
);

  logic        incoming_clk;
  logic [9:0]  incoming_g1;
  logic [9:0]  incoming_g2;
  logic [3:0]  incoming_window;
  logic [9:0]  incoming_chip_count;
  logic [15:0] incoming_epoch_count;
  logic [9:0]  g1;
  logic [9:0]  g2;
  logic [3:0]  window;
  logic [9:0]  chip_count;
  logic [15:0] epoch_count;
  logic        epoch_seen;
  logic [9:0]  g1_step;
  logic [9:0]  g2_step;
  logic        last_chip;
  logic        epoch_wrap;
  logic [9:0]  g1_after;
  logic [9:0]  g2_after;
  logic [3:0]  window_after;
  logic [9:0]  chip_count_after;
  logic [15:0] epoch_count_after;
  logic        epoch_seen_after;
  logic        store_clk;

  // next slot's state
  clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (state_in_valid),
    .test_enable (scan_enable),
    .gated_clk   (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    incoming_g1 <= state_in_g1;
    incoming_g2 <= state_in_g2;
    incoming_window <= state_in_window;
    incoming_chip_count <= state_in_chip_count;
    incoming_epoch_count <= state_in_epoch_count;
  end

  // G1 and G2 feedback
  assign g1_step = {g1[8:0], g1[2] ^ g1[9]};
  assign g2_step = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};

  // chip_advance arrives late in the cycle, so it only selects between finished values.
  assign last_chip = chip_count == 10'd1022;
  assign epoch_wrap = chip_advance && last_chip;

  always_comb begin
    if (chip_advance) begin
      g1_after = g1_step;
      g2_after = g2_step;
      window_after = {g1_step[9] ^ g2_step[9], window[3:1]};
      chip_count_after = last_chip ? 10'd0 : chip_count + 10'd1;
    end else begin
      g1_after = g1;
      g2_after = g2;
      window_after = window;
      chip_count_after = chip_count;
    end
  end

  assign epoch_count_after = epoch_wrap ? epoch_count + 16'd1 : epoch_count;
  assign epoch_seen_after = epoch_seen | epoch_wrap;

  always_ff @(posedge clk) begin
    if (code_load) begin
      g1 <= incoming_g1;
      g2 <= incoming_g2;
      window <= incoming_window;
      chip_count <= incoming_chip_count;
      epoch_count <= incoming_epoch_count;
      epoch_seen <= 1'b0;
    end else begin
      g1 <= g1_after;
      g2 <= g2_after;
      window <= window_after;
      chip_count <= chip_count_after;
      epoch_count <= epoch_count_after;
      epoch_seen <= epoch_seen_after;
    end
  end

  // window of the word whose lane positions are registered
  always_ff @(posedge clk) begin
    lane_window <= window;
  end

  // state after the block
  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (code_store),
    .test_enable (scan_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    state_out_g1 <= g1_after;
    state_out_g2 <= g2_after;
    state_out_window <= window_after;
    state_out_chip_count <= chip_count_after;
    state_out_epoch_count <= epoch_count_after;
    state_out_epoch_seen <= epoch_seen_after;
  end

endmodule
