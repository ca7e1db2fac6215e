// One read of ID through the register ring of a corr_chip netlist, against the version given by +version=HH
`timescale 1ns / 1ps

module id_read_tb;

  localparam real CORE_PERIOD = 7.405;
  localparam real ADC_PERIOD  = 22.216;
  localparam real RING_PERIOD = 40.0;

  localparam int          FRAME_BITS = 48;
  localparam int          LATENCY    = 96;
  localparam logic [10:0] ADDRESS_ID = 11'h000;
  localparam logic [15:0] CHIP_CODE  = 16'h4D43;
  localparam logic [7:0]  NUM_TAPS   = 8'h0C;

  logic       core_clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ring_sync_in = 1'b0;
  logic       ring_data_in = 1'b0;
  logic [3:0] res_data;
  logic       res_frame;
  logic       res_clk;
  logic       ring_sync_out;
  logic       ring_data_out;
  logic       tdo;
  logic [1:0] scan_out;
  int         ring_cycle = 0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(ADC_PERIOD / 2.0) adc_clk = !adc_clk;
  always #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  always @(posedge ring_clk) ring_cycle++;

  // The TAP stays in reset and scan is off.
  corr_chip dut (
    .adc_clk       (adc_clk),
    .adc_i         (4'h0),
    .adc_q         (4'h0),
    .res_data      (res_data),
    .res_frame     (res_frame),
    .res_clk       (res_clk),
    .ring_clk      (ring_clk),
    .ring_sync_in  (ring_sync_in),
    .ring_data_in  (ring_data_in),
    .time_mark     (1'b0),
    .rst_n         (rst_n),
    .ring_sync_out (ring_sync_out),
    .ring_data_out (ring_data_out),
    .tck           (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .trst_n        (1'b0),
    .core_clk      (core_clk),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .tdo           (tdo),
    .scan_out      (scan_out)
  );

  // Ring inputs change on the falling edge, half a cycle ahead of the sampling edge. Outputs are taken on the
  // falling edge too, half a cycle after the rising edge that launched them.
  task automatic send_frame(input logic [47:0] frame, output int sampled_cycle);
    for (int bit_index = FRAME_BITS - 1; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      ring_sync_in = bit_index == FRAME_BITS - 1;
      ring_data_in = frame[bit_index];
      if (bit_index == FRAME_BITS - 1) begin
        sampled_cycle = ring_cycle + 1;
      end
    end
    @(negedge ring_clk);
    ring_sync_in = 1'b0;
    ring_data_in = 1'b0;
  endtask

  task automatic receive_frame(output logic [47:0] frame, output int launched_cycle);
    do begin
      @(negedge ring_clk);
    end while (ring_sync_out !== 1'b1);
    launched_cycle = ring_cycle;
    frame[FRAME_BITS - 1] = ring_data_out;
    for (int bit_index = FRAME_BITS - 2; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      if (ring_sync_out !== 1'b0) begin
        $display("ring_sync_out high again at bit %0d of the response", bit_index);
      end
      frame[bit_index] = ring_data_out;
    end
  endtask

  initial begin
    #20us;
    $display("watchdog: no response from the ring after 20 us");
    $display("BENCH FAIL: no response");
    $finish;
  end

  initial begin
    logic [7:0]  version;
    logic [47:0] command;
    logic [47:0] response;
    logic [31:0] id;
    int          sampled_cycle;
    int          launched_cycle;
    string       failures = "";

    $timeformat(-9, 1, " ns", 0);

    if (!$value$plusargs("version=%h", version)) begin
      $display("no expected version: give +version=HH");
      $display("BENCH FAIL: no version");
      $finish;
    end

    // reset over several edges of every clock, released on a core clock edge
    repeat (8) @(posedge ring_clk);
    @(negedge core_clk);
    rst_n = 1'b1;

    // the ring stage leaves reset through two ring clock stages
    repeat (8) @(posedge ring_clk);

    // read ID on the first chip of the ring: command, hop count 0, read
    command = {1'b0, 3'd0, 1'b0, ADDRESS_ID, 32'h0};
    fork
      send_frame(command, sampled_cycle);
      receive_frame(response, launched_cycle);
    join
    id = response[31:0];
    $display("ID read %h at %t: chip code %h, version %h, taps %h, response after %0d ring cycles", id, $time,
             id[31:16], id[15:8], id[7:0], launched_cycle - sampled_cycle);

    // header, fixed fields, then the version
    if (response[47:32] !== {1'b1, command[46:32]}) begin
      $display("response header %h, expected %h", response[47:32], {1'b1, command[46:32]});
      failures = {failures, " header"};
    end
    if (launched_cycle - sampled_cycle != LATENCY) begin
      $display("response after %0d ring cycles, expected %0d", launched_cycle - sampled_cycle, LATENCY);
      failures = {failures, " latency"};
    end
    if (id[31:16] !== CHIP_CODE || id[7:0] !== NUM_TAPS) begin
      $display("expected chip code %h and taps %h", CHIP_CODE, NUM_TAPS);
      failures = {failures, " fields"};
    end
    if (id[15:8] !== version) begin
      $display("version %h, expected %h", id[15:8], version);
      failures = {failures, " version"};
    end

    if (failures == "") begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL:%s", failures);
    end
    $finish;
  end

endmodule
