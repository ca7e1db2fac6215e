// The kit's latch cells for netlists in Verilator, in place of the Liberty import's
`timescale 1ns / 1ps

// clock gates, which the import leaves out
module sg13g2_lgcp_1 (
  input  wire CLK,
  input  wire GATE,
  output wire GCLK
);

  reg enable;

  always @*
    if (!CLK) enable = GATE;

  assign GCLK = CLK & enable;

endmodule

module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

// The import's latches change Q at once, so that a flop which samples on the latch's opening edge takes the
// new value. These show Q 10 ps after the latch, so that such a flop takes the old value as the silicon does,
// as at a lockup latch beside a falling-edge flop.

module sg13g2_dlhq_1 (
  input  wire D,
  input  wire GATE,
  output wire Q
);

  reg state;

  always_latch
    if (GATE) state = D;

  assign #0.01 Q = state;

endmodule

module sg13g2_dlhr_1 (
  input  wire D,
  input  wire GATE,
  input  wire RESET_B,
  output wire Q,
  output wire Q_N
);

  reg state;

  always_latch
    if (!RESET_B) state = 1'b0;
    else if (GATE) state = D;

  assign #0.01 Q = state;
  assign #0.01 Q_N = !state;

endmodule

module sg13g2_dlhrq_1 (
  input  wire D,
  input  wire GATE,
  input  wire RESET_B,
  output wire Q
);

  reg state;

  always_latch
    if (!RESET_B) state = 1'b0;
    else if (GATE) state = D;

  assign #0.01 Q = state;

endmodule

module sg13g2_dllr_1 (
  input  wire D,
  input  wire GATE_N,
  input  wire RESET_B,
  output wire Q,
  output wire Q_N
);

  reg state;

  always_latch
    if (!RESET_B) state = 1'b0;
    else if (!GATE_N) state = D;

  assign #0.01 Q = state;
  assign #0.01 Q_N = !state;

endmodule

module sg13g2_dllrq_1 (
  input  wire D,
  input  wire GATE_N,
  input  wire RESET_B,
  output wire Q
);

  reg state;

  always_latch
    if (!RESET_B) state = 1'b0;
    else if (!GATE_N) state = D;

  assign #0.01 Q = state;

endmodule
