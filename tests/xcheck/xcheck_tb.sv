// Four-state reset check of corr_chip: from unknown, no control output stays unknown once reset has acted
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 7.405;
  localparam real ADC_PERIOD  = 22.216;
  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD  = 100.0;
  localparam int  CHECK_CYCLES = 2000;
  localparam logic [31:0] IDCODE_VALUE = 32'h10004D43;

  logic       core_clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       tck = 1'b0;
  logic       rst_n = 1'b0;
  logic       trst_n = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic [3:0] res_data;
  logic       res_frame;
  logic       res_clk;
  logic       ring_sync_out;
  logic       ring_data_out;
  logic       tdo;
  logic [1:0] scan_out;
  bit         watching = 0;
  int         errors = 0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(ADC_PERIOD / 2.0) adc_clk = !adc_clk;
  always #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  always #(TCK_PERIOD / 2.0) tck = !tck;

  corr_chip dut (
    .adc_clk       (adc_clk),
    .adc_i         (4'h0),
    .adc_q         (4'h0),
    .res_data      (res_data),
    .res_frame     (res_frame),
    .res_clk       (res_clk),
    .ring_clk      (ring_clk),
    .ring_sync_in  (1'b0),
    .ring_data_in  (1'b0),
    .time_mark     (1'b0),
    .rst_n         (rst_n),
    .ring_sync_out (ring_sync_out),
    .ring_data_out (ring_data_out),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .core_clk      (core_clk),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .tdo           (tdo),
    .scan_out      (scan_out)
  );

  // outputs, checked on both edges of each clock while watching
  int  unknown_checks [string];
  time last_unknown [string];

  task automatic note(input string name, input bit unknown);
    if (unknown) begin
      if (!unknown_checks.exists(name)) begin
        $display("%t: %s is unknown", $time, name);
        unknown_checks[name] = 0;
      end
      unknown_checks[name]++;
      last_unknown[name] = $time;
      errors++;
    end
  endtask

  task automatic check_outputs();
    note("res_frame", $isunknown(res_frame));
    note("res_clk", $isunknown(res_clk));
    note("res_data", $isunknown(res_data));
    note("ring_sync_out", $isunknown(ring_sync_out));
    note("ring_data_out", $isunknown(ring_data_out));
    note("tdo", $isunknown(tdo));
    note("scan_out", $isunknown(scan_out));
  endtask

  always @(posedge core_clk) if (watching) check_outputs();
  always @(negedge core_clk) if (watching) check_outputs();
  always @(posedge ring_clk) if (watching) check_outputs();
  always @(negedge tck) if (watching) check_outputs();

  // JTAG host: tms and tdi change on the falling edge of tck, tdo is taken on the rising one
  task automatic clock_tap(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  initial begin
    #100us;
    $display("watchdog: the check did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic        unused;
    logic [31:0] idcode;

    $timeformat(-9, 1, " ns", 0);

    // Both resets stay low over several edges of every clock, so every synchronizer sees them.
    repeat (8) @(posedge tck);
    trst_n = 1'b1;
    @(negedge core_clk);
    rst_n = 1'b1;

    // Two edges of the slowest synchronized clock release every domain.
    repeat (3) @(posedge tck);
    watching = 1;
    $display("%t: reset released, watching the outputs", $time);

    // an IDCODE read, so that tdo also shifts
    clock_tap(1'b0, 1'b0, unused);
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    for (int i = 0; i < 32; i++) begin
      clock_tap(i == 31, 1'b0, idcode[i]);
    end
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    if (idcode !== IDCODE_VALUE) begin
      $display("IDCODE read %h, expected %h", idcode, IDCODE_VALUE);
      errors++;
    end

    repeat (CHECK_CYCLES) @(posedge core_clk);
    watching = 0;
    foreach (unknown_checks[name]) begin
      $display("%s unknown in %0d checks, the last at %t", name, unknown_checks[name], last_unknown[name]);
    end
    $display("%t: %0d unknown samples of the outputs", $time, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
