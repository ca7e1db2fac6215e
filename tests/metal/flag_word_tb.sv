// Unit testbench: the epoch record's flags word, with the floor bit (+built=1) or without it (+built=0)
`timescale 1ns / 1ps

module flag_word_tb;

  logic        flags_clk = 1'b0;
  logic [15:0] flags = 16'h0;
  logic        below_floor = 1'b0;
  logic [15:0] word;

  bit          built;
  logic        floor_loaded = 1'b0;
  bit          loaded = 1'b0;
  int          errors = 0;
  int          checks = 0;
  int          telling = 0;

  flag_word dut (
    .flags_clk   (flags_clk),
    .flags       (flags),
    .below_floor (below_floor),
    .word        (word)
  );

  // Bit 15 is flags[15] alone where no floor bit is built, and ORed with the decision taken at the last
  // flags_clk edge where it is. Before the first edge the built register holds nothing known.
  function automatic void check(string step);
    logic [15:0] expected;
    expected = flags;
    if (built && floor_loaded)
      expected[15] = 1'b1;
    if (!loaded && built)
      return;
    checks++;
    if (!flags[15] && floor_loaded)
      telling++;
    if (word !== expected) begin
      errors++;
      if (errors <= 10)
        $display("BENCH FAIL %s: flags %04h, below_floor %b, loaded %b: word %04h, expected %04h", step, flags,
                 below_floor, floor_loaded, word, expected);
    end
  endfunction

  initial begin
    if (!$value$plusargs("built=%d", built)) begin
      $display("BENCH FAIL: give +built=1 or +built=0");
      $finish;
    end

    for (int cycle = 0; cycle < 4000; cycle++) begin
      // new flags and decision ahead of the edge, then the decision alone changing between edges
      flags = 16'($urandom);
      if (cycle % 3 == 0)
        flags[15] = 1'b0;
      below_floor = 1'($urandom);
      #1;
      check("before the edge");

      flags_clk = 1'b1;
      floor_loaded = below_floor;
      loaded = 1'b1;
      #1;
      check("after the edge");

      below_floor = !below_floor;
      #1;
      check("between edges");

      flags_clk = 1'b0;
      #1;
      check("falling edge");
    end

    // both decisions must have met a clear flags[15], or the two expectations were never told apart
    $display("flag_word, built %0d: %0d checks, %0d with the floor bit loaded and flags[15] clear", built, checks,
             telling);
    if (errors == 0 && checks > 10000 && telling > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
