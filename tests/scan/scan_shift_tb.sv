// Scan shift through both chains of a corr_chip netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  PATTERNS = 4;

  logic       core_clk = 1'b0;
  logic [1:0] scan_in = 2'b00;
  logic [1:0] scan_out;
  logic [3:0] res_data;
  logic       res_frame;
  logic       res_clk;
  logic       ring_sync_out;
  logic       ring_data_out;
  logic       tdo;

  int         length [2];
  bit         sent [2][$];
  bit         seen [2][$];
  int         errors = 0;

  always #(SHIFT_PERIOD / 2.0) core_clk = !core_clk;

  // Test mode takes every clock from core_clk and every reset from rst_n, which stays released.
  corr_chip dut (
    .adc_clk       (1'b0),
    .adc_i         (4'h0),
    .adc_q         (4'h0),
    .res_data      (res_data),
    .res_frame     (res_frame),
    .res_clk       (res_clk),
    .ring_clk      (1'b0),
    .ring_sync_in  (1'b0),
    .ring_data_in  (1'b0),
    .time_mark     (1'b0),
    .rst_n         (1'b1),
    .ring_sync_out (ring_sync_out),
    .ring_data_out (ring_data_out),
    .tck           (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .trst_n        (1'b1),
    .core_clk      (core_clk),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .tdo           (tdo),
    .scan_out      (scan_out)
  );

  // The delay, in shift cycles, at which the most output bits match the input.
  function automatic int best_delay(input int chain, input int longest);
    int best = 0;
    int best_count = -1;
    for (int delay = 1; delay <= longest; delay++) begin
      int count = 0;
      for (int cycle = delay; cycle < seen[chain].size(); cycle++) begin
        count += int'(seen[chain][cycle] == sent[chain][cycle - delay]);
      end
      if (count > best_count) begin
        best = delay;
        best_count = count;
      end
    end
    return best;
  endfunction

  initial begin
    int cycles;
    int compared [2];
    int mismatches [2];
    int first_mismatch [2];

    foreach (length[chain]) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("no length for chain %0d: give +chain%0d=N from the chain report", chain, chain);
        $display("BENCH FAIL");
        $finish;
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    cycles = (PATTERNS + 1) * (length[0] > length[1] ? length[0] : length[1]);

    // As on a tester, each input bit is applied a quarter period after a rising edge and the outputs are
    // strobed a tenth of a period before the next, so falling-edge flops at either end see no race. A bit
    // applied in cycle n must be strobed in cycle n + length. The first chain length of output is the
    // unknown start state, so it is not compared.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      #(SHIFT_PERIOD * 0.25);
      foreach (length[chain]) begin
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
      #(SHIFT_PERIOD * 0.65);
      foreach (length[chain]) begin
        seen[chain].push_back(scan_out[chain]);
        if (cycle >= length[chain] && cycle < (PATTERNS + 1) * length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
    end

    foreach (length[chain]) begin
      $display("chain %0d: %0d shift cycles, %0d patterns, %0d bits compared, %0d mismatches", chain,
               length[chain], PATTERNS, compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] != PATTERNS * length[chain]) begin
        $display("chain %0d: first mismatch in shift cycle %0d; the output follows the input best at a delay of %0d",
                 chain, first_mismatch[chain], best_delay(chain, 2 * length[chain]));
        errors++;
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
