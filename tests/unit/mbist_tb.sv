// Unit testbench: JTAG TAP, BIST controller and the nine collars on the kit's SRAM models
`timescale 1ns / 1ps

// Stand-in for a unit that owns a single-port macro: the wrapper, the pin
// register on its read data, and a stuck read bit that the bench switches on.
module mbist_tb_sp_unit #(
  parameter int ADDRESS_WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     func_men,
  input  logic                     func_wen,
  input  logic                     func_ren,
  input  logic [7:0]               func_addr,
  input  logic [63:0]              func_din,
  output logic [63:0]              func_rdata,
  input  logic                     mbist_en,
  input  logic                     mbist_men,
  input  logic                     mbist_wen,
  input  logic                     mbist_ren,
  input  logic [ADDRESS_WIDTH-1:0] mbist_addr,
  input  logic [63:0]              mbist_din,
  input  logic [63:0]              mbist_bm,
  output logic [63:0]              mbist_rdata,
  input  logic                     stuck_enable,
  input  int                       stuck_bit,
  input  logic                     stuck_value,
  input  int                       stuck_from_read
);

  logic [63:0] dout;
  logic [63:0] dout_q;
  logic        bist_read_q;
  int          bist_reads_q;

  if (ADDRESS_WIDTH == 8) begin : g_accumulator
    sram_sp_256x64 u_ram (
      .clk       (clk),
      .men       (func_men),
      .wen       (func_wen),
      .ren       (func_ren),
      .addr      (func_addr),
      .din       (func_din),
      .bm        ({64{1'b1}}),
      .dout      (dout),
      .bist_clk  (clk),
      .bist_en   (mbist_en),
      .bist_men  (mbist_men),
      .bist_wen  (mbist_wen),
      .bist_ren  (mbist_ren),
      .bist_addr (mbist_addr),
      .bist_din  (mbist_din),
      .bist_bm   (mbist_bm)
    );
  end else begin : g_state
    sram_sp_64x64 u_ram (
      .clk       (clk),
      .men       (func_men),
      .wen       (func_wen),
      .ren       (func_ren),
      .addr      (func_addr[5:0]),
      .din       (func_din),
      .bm        ({64{1'b1}}),
      .dout      (dout),
      .bist_clk  (clk),
      .bist_en   (mbist_en),
      .bist_men  (mbist_men),
      .bist_wen  (mbist_wen),
      .bist_ren  (mbist_ren),
      .bist_addr (mbist_addr),
      .bist_din  (mbist_din),
      .bist_bm   (mbist_bm)
    );
  end

  // pin register, with the fault on BIST reads from the given one on
  always @(posedge clk) begin
    bist_read_q <= mbist_en && mbist_men && mbist_ren;
    if (!mbist_en) begin
      bist_reads_q <= 0;
    end else if (bist_read_q) begin
      bist_reads_q <= bist_reads_q + 1;
    end
    dout_q <= dout;
    if (bist_read_q && stuck_enable && bist_reads_q >= stuck_from_read) begin
      dout_q[stuck_bit] <= stuck_value;
    end
  end

  assign func_rdata = dout_q;
  assign mbist_rdata = dout_q;

endmodule

// Stand-in for the sample buffer's use of one two-port macro: port A written on
// adc_clk, port B read on core_clk, and both ports' read data registered on
// core_clk for the collar.
module mbist_tb_2p_unit (
  input  logic        adc_clk,
  input  logic        core_clk,
  input  logic        func_a_men,
  input  logic [7:0]  func_a_addr,
  input  logic [31:0] func_a_din,
  input  logic        func_b_men,
  input  logic [7:0]  func_b_addr,
  output logic [31:0] func_b_rdata,
  input  logic        mbist_a_en,
  input  logic        mbist_a_men,
  input  logic        mbist_a_wen,
  input  logic        mbist_a_ren,
  input  logic [7:0]  mbist_a_addr,
  input  logic [31:0] mbist_a_din,
  input  logic [31:0] mbist_a_bm,
  output logic [31:0] mbist_a_rdata,
  input  logic        mbist_b_en,
  input  logic        mbist_b_men,
  input  logic        mbist_b_wen,
  input  logic        mbist_b_ren,
  input  logic [7:0]  mbist_b_addr,
  input  logic [31:0] mbist_b_din,
  input  logic [31:0] mbist_b_bm,
  output logic [31:0] mbist_b_rdata,
  input  logic        stuck_enable,
  input  logic        stuck_port_b,
  input  int          stuck_bit,
  input  logic        stuck_value,
  input  int          stuck_from_read
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic [31:0] a_dout_q;
  logic [31:0] b_dout_q;
  logic        a_read_q;
  logic        b_read_q;
  int          a_reads_q;
  int          b_reads_q;

  sram_2p_256x32 u_ram (
    .a_clk       (adc_clk),
    .a_men       (func_a_men),
    .a_wen       (func_a_men),
    .a_ren       (1'b0),
    .a_addr      (func_a_addr),
    .a_din       (func_a_din),
    .a_bm        ({32{1'b1}}),
    .a_dout      (a_dout),
    .b_clk       (core_clk),
    .b_men       (func_b_men),
    .b_wen       (1'b0),
    .b_ren       (func_b_men),
    .b_addr      (func_b_addr),
    .b_din       (32'h0),
    .b_bm        (32'h0),
    .b_dout      (b_dout),
    .bist_clk    (core_clk),
    .bist_a_en   (mbist_a_en),
    .bist_a_men  (mbist_a_men),
    .bist_a_wen  (mbist_a_wen),
    .bist_a_ren  (mbist_a_ren),
    .bist_a_addr (mbist_a_addr),
    .bist_a_din  (mbist_a_din),
    .bist_a_bm   (mbist_a_bm),
    .bist_b_en   (mbist_b_en),
    .bist_b_men  (mbist_b_men),
    .bist_b_wen  (mbist_b_wen),
    .bist_b_ren  (mbist_b_ren),
    .bist_b_addr (mbist_b_addr),
    .bist_b_din  (mbist_b_din),
    .bist_b_bm   (mbist_b_bm)
  );

  always @(posedge core_clk) begin
    a_read_q <= mbist_a_en && mbist_a_men && mbist_a_ren;
    b_read_q <= mbist_b_en && mbist_b_men && mbist_b_ren;
    if (!mbist_a_en) begin
      a_reads_q <= 0;
      b_reads_q <= 0;
    end else begin
      a_reads_q <= a_reads_q + int'(a_read_q);
      b_reads_q <= b_reads_q + int'(b_read_q);
    end

    a_dout_q <= a_dout;
    b_dout_q <= b_dout;
    if (stuck_enable && !stuck_port_b && a_read_q && a_reads_q >= stuck_from_read) begin
      a_dout_q[stuck_bit] <= stuck_value;
    end
    if (stuck_enable && stuck_port_b && b_read_q && b_reads_q >= stuck_from_read) begin
      b_dout_q[stuck_bit] <= stuck_value;
    end
  end

  assign mbist_a_rdata = a_dout_q;
  assign mbist_b_rdata = b_dout_q;
  assign func_b_rdata = b_dout_q;

endmodule

module mbist_tb;

  localparam real CORE_PERIOD = 7.405;
  localparam real ADC_PERIOD  = 22.216;
  localparam real TCK_PERIOD  = 100.0;

  localparam logic [3:0]  IDCODE       = 4'h1;
  localparam logic [3:0]  MBIST_CTRL   = 4'h8;
  localparam logic [3:0]  MBIST_STATUS = 4'h9;
  localparam logic [3:0]  BYPASS       = 4'hF;
  localparam logic [31:0] IDCODE_VALUE = 32'h10004D43;

  // March C- reads per port: five read elements over every word
  localparam int ACC_READS   = 5 * 256;
  localparam int STATE_READS = 5 * 64;
  localparam int SBUF_READS  = 5 * 256;

  logic core_clk = 1'b0;
  logic adc_clk  = 1'b0;
  logic tck      = 1'b0;
  logic rst_n    = 1'b0;
  logic trst_n   = 1'b0;
  logic tms      = 1'b1;
  logic tdi      = 1'b0;
  logic tdo;
  int   errors   = 0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(ADC_PERIOD / 2.0) adc_clk = !adc_clk;
  always #(TCK_PERIOD / 2.0) tck = !tck;

  // TAP, controller and collars, wired as the core wires them
  logic        tap_rst_n;
  logic        request;
  logic [8:0]  request_mask;
  logic        acknowledge;
  logic [11:0] status;
  logic [8:0]  collar_fail;
  logic        bist_enable;
  logic [8:0]  collar_select;
  logic        clear_fail;
  logic        command_valid;
  logic        command_write;
  logic        command_port_b;
  logic [7:0]  command_address;
  logic        command_data;

  reset_sync u_tck_reset (
    .clk       (tck),
    .arst_n    (rst_n && trst_n),
    .test_mode (1'b0),
    .rst_n_out (tap_rst_n)
  );

  jtag_tap u_tap (
    .tck               (tck),
    .rst_n             (tap_rst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .mbist_request     (request),
    .mbist_mask        (request_mask),
    .mbist_acknowledge (acknowledge),
    .mbist_status      (status)
  );

  mbist_ctrl u_mbist (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .request         (request),
    .request_mask    (request_mask),
    .acknowledge     (acknowledge),
    .status          (status),
    .collar_fail     (collar_fail),
    .bist_enable     (bist_enable),
    .collar_select   (collar_select),
    .clear_fail      (clear_fail),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_port_b  (command_port_b),
    .command_address (command_address),
    .command_data    (command_data)
  );

  // fault controls, one set for each macro
  logic stuck_enable [9];
  logic stuck_port_b [9];
  int   stuck_bit [9];
  logic stuck_value [9];
  int   stuck_from_read [9];

  // functional access to ACC0 and SBUF0
  logic        acc_func_men = 1'b0;
  logic        acc_func_wen = 1'b0;
  logic        acc_func_ren = 1'b0;
  logic [7:0]  acc_func_addr = 8'h0;
  logic [63:0] acc_func_din = 64'h0;
  logic [63:0] acc_func_rdata [7];
  logic        sbuf_func_a_men = 1'b0;
  logic [7:0]  sbuf_func_a_addr = 8'h0;
  logic [31:0] sbuf_func_a_din = 32'h0;
  logic        sbuf_func_b_men = 1'b0;
  logic [7:0]  sbuf_func_b_addr = 8'h0;
  logic [31:0] sbuf_func_b_rdata [2];

  // ACC0..ACC5 and STATE
  for (genvar i = 0; i < 7; i++) begin : g_single
    localparam int AW = i < 6 ? 8 : 6;

    logic          en;
    logic          men;
    logic          wen;
    logic          ren;
    logic [AW-1:0] addr;
    logic [63:0]   din;
    logic [63:0]   bm;
    logic [63:0]   rdata;

    mbist_collar #(
      .ADDRESS_WIDTH (AW),
      .DATA_WIDTH    (64),
      .TWO_PORT      (1'b0)
    ) u_collar (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .bist_enable     (bist_enable),
      .select          (collar_select[i]),
      .clear_fail      (clear_fail),
      .command_valid   (command_valid),
      .command_write   (command_write),
      .command_port_b  (command_port_b),
      .command_address (command_address),
      .command_data    (command_data),
      .fail            (collar_fail[i]),
      .mbist_a_en      (en),
      .mbist_a_men     (men),
      .mbist_a_wen     (wen),
      .mbist_a_ren     (ren),
      .mbist_a_addr    (addr),
      .mbist_a_din     (din),
      .mbist_a_bm      (bm),
      .mbist_a_rdata   (rdata),
      .mbist_b_en      (),
      .mbist_b_men     (),
      .mbist_b_wen     (),
      .mbist_b_ren     (),
      .mbist_b_addr    (),
      .mbist_b_din     (),
      .mbist_b_bm      (),
      .mbist_b_rdata   (64'h0)
    );

    mbist_tb_sp_unit #(
      .ADDRESS_WIDTH (AW)
    ) u_unit (
      .clk             (core_clk),
      .func_men        (i == 0 && acc_func_men),
      .func_wen        (i == 0 && acc_func_wen),
      .func_ren        (i == 0 && acc_func_ren),
      .func_addr       (acc_func_addr),
      .func_din        (acc_func_din),
      .func_rdata      (acc_func_rdata[i]),
      .mbist_en        (en),
      .mbist_men       (men),
      .mbist_wen       (wen),
      .mbist_ren       (ren),
      .mbist_addr      (addr),
      .mbist_din       (din),
      .mbist_bm        (bm),
      .mbist_rdata     (rdata),
      .stuck_enable    (stuck_enable[i]),
      .stuck_bit       (stuck_bit[i]),
      .stuck_value     (stuck_value[i]),
      .stuck_from_read (stuck_from_read[i])
    );
  end

  // SBUF0 and SBUF1
  for (genvar i = 7; i < 9; i++) begin : g_two_port
    logic        a_en;
    logic        a_men;
    logic        a_wen;
    logic        a_ren;
    logic [7:0]  a_addr;
    logic [31:0] a_din;
    logic [31:0] a_bm;
    logic [31:0] a_rdata;
    logic        b_en;
    logic        b_men;
    logic        b_wen;
    logic        b_ren;
    logic [7:0]  b_addr;
    logic [31:0] b_din;
    logic [31:0] b_bm;
    logic [31:0] b_rdata;

    mbist_collar #(
      .ADDRESS_WIDTH (8),
      .DATA_WIDTH    (32),
      .TWO_PORT      (1'b1)
    ) u_collar (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .bist_enable     (bist_enable),
      .select          (collar_select[i]),
      .clear_fail      (clear_fail),
      .command_valid   (command_valid),
      .command_write   (command_write),
      .command_port_b  (command_port_b),
      .command_address (command_address),
      .command_data    (command_data),
      .fail            (collar_fail[i]),
      .mbist_a_en      (a_en),
      .mbist_a_men     (a_men),
      .mbist_a_wen     (a_wen),
      .mbist_a_ren     (a_ren),
      .mbist_a_addr    (a_addr),
      .mbist_a_din     (a_din),
      .mbist_a_bm      (a_bm),
      .mbist_a_rdata   (a_rdata),
      .mbist_b_en      (b_en),
      .mbist_b_men     (b_men),
      .mbist_b_wen     (b_wen),
      .mbist_b_ren     (b_ren),
      .mbist_b_addr    (b_addr),
      .mbist_b_din     (b_din),
      .mbist_b_bm      (b_bm),
      .mbist_b_rdata   (b_rdata)
    );

    mbist_tb_2p_unit u_unit (
      .adc_clk         (adc_clk),
      .core_clk        (core_clk),
      .func_a_men      (i == 7 && sbuf_func_a_men),
      .func_a_addr     (sbuf_func_a_addr),
      .func_a_din      (sbuf_func_a_din),
      .func_b_men      (i == 7 && sbuf_func_b_men),
      .func_b_addr     (sbuf_func_b_addr),
      .func_b_rdata    (sbuf_func_b_rdata[i - 7]),
      .mbist_a_en      (a_en),
      .mbist_a_men     (a_men),
      .mbist_a_wen     (a_wen),
      .mbist_a_ren     (a_ren),
      .mbist_a_addr    (a_addr),
      .mbist_a_din     (a_din),
      .mbist_a_bm      (a_bm),
      .mbist_a_rdata   (a_rdata),
      .mbist_b_en      (b_en),
      .mbist_b_men     (b_men),
      .mbist_b_wen     (b_wen),
      .mbist_b_ren     (b_ren),
      .mbist_b_addr    (b_addr),
      .mbist_b_din     (b_din),
      .mbist_b_bm      (b_bm),
      .mbist_b_rdata   (b_rdata),
      .stuck_enable    (stuck_enable[i]),
      .stuck_port_b    (stuck_port_b[i]),
      .stuck_bit       (stuck_bit[i]),
      .stuck_value     (stuck_value[i]),
      .stuck_from_read (stuck_from_read[i])
    );
  end

  // checks
  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $error("%s: read %h, expected %h", what, seen, expected);
      errors++;
    end else begin
      $display("ok   %s: %h", what, seen);
    end
  endtask

  // JTAG host: TMS and TDI change on the falling edge, TDO is taken on the rising one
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

  task automatic reset_tap();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // from Run-Test/Idle back to it; returns the captured instruction bits
  task automatic scan_ir(input logic [3:0] value, output logic [3:0] captured);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock_tap(i == 3, value[i], captured[i]);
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

  task automatic load_ir(input logic [3:0] value);
    logic [3:0] captured;
    scan_ir(value, captured);
  endtask

  // start a run and wait for done; returns the status register
  task automatic run_bist(input logic [8:0] mask, output logic [11:0] result);
    logic [31:0] captured;
    bit          seen_busy;
    seen_busy = 0;
    load_ir(MBIST_CTRL);
    scan_dr(10, {22'h0, mask, 1'b1}, captured);
    load_ir(MBIST_STATUS);
    for (int poll = 0; poll < 200; poll++) begin
      scan_dr(12, 32'h0, captured);
      if (captured[0] && !captured[1]) begin
        seen_busy = 1;
      end
      if (captured[1]) begin
        break;
      end
    end
    result = captured[11:0];
    if (!result[1]) begin
      $error("BIST run with mask %h did not finish", mask);
      errors++;
    end
    if (!seen_busy) begin
      $error("BIST run with mask %h never read busy", mask);
      errors++;
    end
  endtask

  task automatic expect_run(input string what, input logic [8:0] mask, input logic [8:0] failing);
    logic [11:0] result;
    run_bist(mask, result);
    check(what, 32'(result), 32'({failing, failing == 9'h0, 1'b1, 1'b0}));
  endtask

  task automatic clear_faults();
    for (int i = 0; i < 9; i++) begin
      stuck_enable[i] = 1'b0;
      stuck_port_b[i] = 1'b0;
      stuck_bit[i] = 0;
      stuck_value[i] = 1'b0;
      stuck_from_read[i] = 0;
    end
  endtask

  task automatic set_fault(input int macro, input logic port_b, input int bit_index, input logic value, input int from_read);
    stuck_enable[macro] = 1'b1;
    stuck_port_b[macro] = port_b;
    stuck_bit[macro] = bit_index;
    stuck_value[macro] = value;
    stuck_from_read[macro] = from_read;
  endtask

  // functional ports: ACC0 word 5 and SBUF0 word 9
  task automatic write_functional(input logic [63:0] acc_word, input logic [31:0] sbuf_word);
    @(negedge core_clk);
    acc_func_men = 1'b1;
    acc_func_wen = 1'b1;
    acc_func_addr = 8'd5;
    acc_func_din = acc_word;
    @(negedge core_clk);
    acc_func_men = 1'b0;
    acc_func_wen = 1'b0;
    @(negedge adc_clk);
    sbuf_func_a_men = 1'b1;
    sbuf_func_a_addr = 8'd9;
    sbuf_func_a_din = sbuf_word;
    @(negedge adc_clk);
    sbuf_func_a_men = 1'b0;
  endtask

  task automatic read_functional(output logic [63:0] acc_word, output logic [31:0] sbuf_word);
    @(negedge core_clk);
    acc_func_men = 1'b1;
    acc_func_ren = 1'b1;
    acc_func_addr = 8'd5;
    sbuf_func_b_men = 1'b1;
    sbuf_func_b_addr = 8'd9;
    @(negedge core_clk);
    acc_func_men = 1'b0;
    acc_func_ren = 1'b0;
    sbuf_func_b_men = 1'b0;
    @(negedge core_clk);
    acc_word = acc_func_rdata[0];
    sbuf_word = sbuf_func_b_rdata[0];
  endtask

  // watchdog
  initial begin
    #3ms;
    $error("watchdog: the bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [31:0] captured;
    logic [3:0]  ir_captured;
    logic [63:0] acc_word;
    logic [31:0] sbuf_word;

    // Both resets stay low over several tck edges, so the synchronized TAP
    // reset acts even where the simulator starts the registers unknown.
    clear_faults();
    repeat (3) @(posedge tck);
    @(negedge core_clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(posedge tck);

    // registers after reset
    check("tdo outside shift", 32'(tdo), 32'h0);
    move(1'b0);
    scan_dr(32, 32'h0, captured);
    check("IDCODE after reset", captured, IDCODE_VALUE);
    scan_ir(BYPASS, ir_captured);
    check("IR capture", 32'(ir_captured), 32'h1);
    scan_dr(8, 32'hA5, captured);
    check("BYPASS", captured, 32'h4A);
    load_ir(4'h5);
    scan_dr(8, 32'h3C, captured);
    check("unused code as BYPASS", captured, 32'h78);
    load_ir(IDCODE);
    scan_dr(32, 32'h0, captured);
    check("IDCODE", captured, IDCODE_VALUE);
    load_ir(MBIST_STATUS);
    scan_dr(12, 32'h0, captured);
    check("status before a run", captured, 32'h0);
    load_ir(MBIST_CTRL);
    scan_dr(10, {22'h0, 9'h155, 1'b0}, captured);
    scan_dr(10, 32'h0, captured);
    check("MBIST_CTRL mask read back", captured, {22'h0, 9'h155, 1'b0});
    reset_tap();
    scan_dr(32, 32'h0, captured);
    check("IDCODE after Test-Logic-Reset", captured, IDCODE_VALUE);

    // functional ports before BIST
    write_functional(64'h0123_4567_89AB_CDEF, 32'hCAFE_F00D);
    read_functional(acc_word, sbuf_word);
    check("ACC0 functional word, low half", acc_word[31:0], 32'h89AB_CDEF);
    check("ACC0 functional word, high half", acc_word[63:32], 32'h0123_4567);
    check("SBUF0 functional word", sbuf_word, 32'hCAFE_F00D);

    // clean macros
    expect_run("all macros, no fault", 9'h1FF, 9'h000);
    read_functional(acc_word, sbuf_word);
    check("ACC0 functional word after BIST", acc_word[31:0] | acc_word[63:32], 32'h0);
    check("SBUF0 functional word after BIST", sbuf_word, 32'h0);

    // stuck bits on single-port macros
    set_fault(2, 1'b0, 17, 1'b0, 0);
    expect_run("ACC2 bit 17 stuck at 0", 9'h1FF, 9'h004);
    expect_run("ACC2 left out of the mask", 9'h1FB, 9'h000);
    clear_faults();
    set_fault(6, 1'b0, 63, 1'b1, STATE_READS - 1);
    expect_run("STATE bit 63 wrong on its last read", 9'h1FF, 9'h040);
    clear_faults();
    set_fault(5, 1'b0, 0, 1'b1, ACC_READS - 1);
    expect_run("ACC5 bit 0 wrong on the last read, single-port only", 9'h07F, 9'h020);
    clear_faults();

    // stuck bits on two-port macros
    set_fault(7, 1'b0, 0, 1'b1, 0);
    expect_run("SBUF0 port A bit 0 stuck at 1", 9'h1FF, 9'h080);
    clear_faults();
    set_fault(8, 1'b1, 31, 1'b1, SBUF_READS - 1);
    expect_run("SBUF1 port B bit 31 wrong on the last read", 9'h1FF, 9'h100);
    expect_run("SBUF1 port B fault with no two-port macro selected", 9'h07F, 9'h000);
    clear_faults();
    set_fault(8, 1'b1, 3, 1'b0, 0);
    expect_run("SBUF1 port B bit 3 stuck at 0, SBUF1 alone", 9'h100, 9'h100);
    clear_faults();

    // a TAP reset leaves the finished run alone and starts nothing
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    trst_n = 1'b1;
    repeat (4) @(posedge tck);
    move(1'b0);
    load_ir(MBIST_STATUS);
    repeat (3) scan_dr(12, 32'h0, captured);
    check("status after a TAP reset", captured, 32'h802);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
