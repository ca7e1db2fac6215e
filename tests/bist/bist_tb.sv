// Memory BIST of corr_chip through JTAG, on the RTL or a netlist
`timescale 1ns / 1ps

module bist_tb;

  localparam real CORE_PERIOD = 7.405;
  localparam real ADC_PERIOD  = 22.216;
  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD  = 100.0;

  localparam logic [3:0]  IDCODE       = 4'h1;
  localparam logic [3:0]  MBIST_CTRL   = 4'h8;
  localparam logic [3:0]  MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE = 32'h10004D43;
  localparam logic [8:0]  ALL_MACROS   = 9'h1FF;
  localparam int          POLLS        = 200;

`ifdef STUCK_ACC
  localparam logic [8:0] EXPECTED_FAIL = 9'(1 << `STUCK_ACC);
`else
  localparam logic [8:0] EXPECTED_FAIL = 9'h000;
`endif

  logic       core_clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       tck = 1'b0;
  logic       rst_n = 1'b1;
  logic       trst_n = 1'b1;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic [3:0] res_data;
  logic       res_frame;
  logic       res_clk;
  logic       ring_sync_out;
  logic       ring_data_out;
  logic       tdo;
  logic [1:0] scan_out;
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

  // JTAG host: tms and tdi change on the falling edge of tck, tdo is taken on the rising one
  task automatic clock_tap(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    clock_tap(tms_value, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to it
  task automatic load_ir(input logic [3:0] value);
    logic unused;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock_tap(i == 3, value[i], unused);
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic scan_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    captured = 32'h0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      clock_tap(i == length - 1, value[i], captured[i]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  function automatic string macro_name(input int number);
    if (number < 6) begin
      return $sformatf("ACC%0d", number);
    end else if (number == 6) begin
      return "STATE";
    end
    return $sformatf("SBUF%0d", number - 7);
  endfunction

  function automatic string macro_list(input logic [8:0] flags);
    string names = "";
    for (int i = 0; i < 9; i++) begin
      if (flags[i]) begin
        names = {names, names == "" ? "" : " ", macro_name(i)};
      end
    end
    return names == "" ? "none" : names;
  endfunction

  initial begin
    #1ms;
    $display("watchdog: no BIST result after 1 ms");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [31:0] captured;
    logic [11:0] status;
    bit          seen_busy;
    bit          done;

    $timeformat(-9, 1, " ns", 0);

    // Both resets fall just after the start, since a flop on a clock gate that stays shut sees no edge but that
    // of its asynchronous reset, and they stay low over several edges of every clock, so that every synchronizer
    // has cleared.
    #1 rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (8) @(posedge tck);
    trst_n = 1'b1;
    @(negedge core_clk);
    rst_n = 1'b1;
    repeat (8) @(posedge tck);

    // identification
    repeat (5) move(1'b1);
    move(1'b0);
    scan_dr(32, 32'h0, captured);
    if (captured !== IDCODE_VALUE) begin
      $display("IDCODE read %h, expected %h", captured, IDCODE_VALUE);
      errors++;
    end else begin
      $display("IDCODE %h", captured);
    end

    // start on every macro and poll the status
    load_ir(MBIST_CTRL);
    scan_dr(10, {22'h0, ALL_MACROS, 1'b1}, captured);
    load_ir(MBIST_STATUS);
    seen_busy = 0;
    done = 0;
    status = 12'h0;
    for (int poll = 0; poll < POLLS && !done; poll++) begin
      scan_dr(12, 32'h0, captured);
      status = captured[11:0];
      seen_busy |= status[0] === 1'b1;
      done = status[1] === 1'b1;
    end

    $display("MBIST status %h after %t: busy seen %0d, done %b, pass %b, failing macros: %s", status, $time,
             seen_busy, status[1], status[2], macro_list(status[11:3]));
    if (!seen_busy || !done) begin
      $display("the BIST run did not start and finish");
      errors++;
    end
    if (^status === 1'bx) begin
      $display("the status holds unknown bits");
      errors++;
    end
    if (status[11:3] !== EXPECTED_FAIL || status[2] !== (EXPECTED_FAIL == 9'h000)) begin
      $display("expected failing macros: %s", macro_list(EXPECTED_FAIL));
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
