// Accumulator memory with one read bit stuck in the instance of strip STUCK_ACC, in place of the kit's model
`timescale 1ns / 1ps

// The strip defaults to 3 under a name of its own, so that a bench compiled after this file sees STUCK_ACC only
// where the command line sets it.
`ifdef STUCK_ACC
`define STUCK_STRIP `STUCK_ACC
`else
`define STUCK_STRIP 3
`endif
`ifndef STUCK_BIT
`define STUCK_BIT 17
`endif
`ifndef STUCK_VALUE
`define STUCK_VALUE 1'b0
`endif

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] stored;
  bit         faulty;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (stored),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // The strip's instance is found by its path, which the RTL writes as strip[N] and a netlist may
  // write as strip_N_ or stripN.
  function automatic bit names_strip(input string path, input int number);
    string forms [3];
    forms[0] = $sformatf("strip[%0d]", number);
    forms[1] = $sformatf("strip_%0d_", number);
    forms[2] = $sformatf("strip%0d", number);
    foreach (forms[i]) begin
      for (int start = 0; start + forms[i].len() <= path.len(); start++) begin
        if (path.substr(start, start + forms[i].len() - 1) == forms[i]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  initial begin
    faulty = names_strip($sformatf("%m"), `STUCK_STRIP);
    if (faulty) begin
      $display("stuck bit %0d at %b in %m", `STUCK_BIT, `STUCK_VALUE);
    end
  end

  assign A_DOUT = faulty ? {stored[63:`STUCK_BIT + 1], `STUCK_VALUE, stored[`STUCK_BIT - 1:0]} : stored;

endmodule
