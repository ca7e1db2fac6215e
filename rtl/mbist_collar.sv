// Memory BIST collar for one macro. It registers the controller's broadcast
// command onto this macro's BIST pins when the macro is selected and the
// address exists in it. Read data returns through the owning unit's pin
// register, so each read is compared with the expected solid background three
// cycles after the pins are driven, and a mismatch sets a sticky fail flag
// that the next run clears.
module mbist_collar #(
  parameter int ADDRESS_WIDTH = 8,
  parameter int DATA_WIDTH    = 64,
  parameter bit TWO_PORT      = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     bist_enable,
  input  logic                     select,
  input  logic                     clear_fail,
  input  logic                     command_valid,
  input  logic                     command_write,
  input  logic                     command_port_b,
  input  logic [7:0]               command_address,
  input  logic                     command_data,
  output logic                     fail,
  output logic                     mbist_a_en,
  output logic                     mbist_a_men,
  output logic                     mbist_a_wen,
  output logic                     mbist_a_ren,
  output logic [ADDRESS_WIDTH-1:0] mbist_a_addr,
  output logic [DATA_WIDTH-1:0]    mbist_a_din,
  output logic [DATA_WIDTH-1:0]    mbist_a_bm,
  input  logic [DATA_WIDTH-1:0]    mbist_a_rdata,
  output logic                     mbist_b_en,
  output logic                     mbist_b_men,
  output logic                     mbist_b_wen,
  output logic                     mbist_b_ren,
  output logic [ADDRESS_WIDTH-1:0] mbist_b_addr,
  output logic [DATA_WIDTH-1:0]    mbist_b_din,
  output logic [DATA_WIDTH-1:0]    mbist_b_bm,
  // a single-port collar leaves this input unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DATA_WIDTH-1:0]    mbist_b_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic                     address_in_range;
  logic                     issue;
  logic                     issue_a;
  logic                     a_men_q;
  logic                     a_wen_q;
  logic                     a_ren_q;
  logic [ADDRESS_WIDTH-1:0] address_q;
  logic                     data_q;
  logic                     macro_read_a_q;
  logic                     unit_read_a_q;
  logic                     macro_expected_q;
  logic                     unit_expected_q;
  logic                     mismatch_a;
  logic                     mismatch_b;
  logic                     fail_q;

  // address filter
  // The bus always counts to 255; smaller macros take no command above their
  // top word, so their March runs on a subsequence in the same order.
  if (ADDRESS_WIDTH < 8) begin : g_short
    assign address_in_range = command_address[7:ADDRESS_WIDTH] == '0;
  end else begin : g_full
    assign address_in_range = 1'b1;
  end

  assign issue = command_valid && select && address_in_range;
  assign issue_a = issue && !command_port_b;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men_q <= 1'b0;
      a_wen_q <= 1'b0;
      a_ren_q <= 1'b0;
      address_q <= '0;
      data_q <= 1'b0;
    end else begin
      a_men_q <= issue_a;
      a_wen_q <= issue_a && command_write;
      a_ren_q <= issue_a && !command_write;
      address_q <= command_address[ADDRESS_WIDTH-1:0];
      data_q <= command_data;
    end
  end

  assign mbist_a_en = bist_enable;
  assign mbist_a_men = a_men_q;
  assign mbist_a_wen = a_wen_q;
  assign mbist_a_ren = a_ren_q;
  assign mbist_a_addr = address_q;
  assign mbist_a_din = {DATA_WIDTH{data_q}};
  assign mbist_a_bm = {DATA_WIDTH{1'b1}};

  // read pipeline
  // One stage for the macro's clock-to-output, one for the unit's register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read_a_q <= 1'b0;
      unit_read_a_q <= 1'b0;
      macro_expected_q <= 1'b0;
      unit_expected_q <= 1'b0;
    end else begin
      macro_read_a_q <= a_ren_q;
      unit_read_a_q <= macro_read_a_q;
      macro_expected_q <= data_q;
      unit_expected_q <= macro_expected_q;
    end
  end

  assign mismatch_a = unit_read_a_q && mbist_a_rdata != {DATA_WIDTH{unit_expected_q}};

  // second port
  if (TWO_PORT) begin : g_port_b
    logic issue_b;
    logic b_men_q;
    logic b_wen_q;
    logic b_ren_q;
    logic macro_read_b_q;
    logic unit_read_b_q;

    assign issue_b = issue && command_port_b;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        b_men_q <= 1'b0;
        b_wen_q <= 1'b0;
        b_ren_q <= 1'b0;
        macro_read_b_q <= 1'b0;
        unit_read_b_q <= 1'b0;
      end else begin
        b_men_q <= issue_b;
        b_wen_q <= issue_b && command_write;
        b_ren_q <= issue_b && !command_write;
        macro_read_b_q <= b_ren_q;
        unit_read_b_q <= macro_read_b_q;
      end
    end

    assign mbist_b_en = bist_enable;
    assign mbist_b_men = b_men_q;
    assign mbist_b_wen = b_wen_q;
    assign mbist_b_ren = b_ren_q;
    assign mbist_b_addr = address_q;
    assign mbist_b_din = {DATA_WIDTH{data_q}};
    assign mbist_b_bm = {DATA_WIDTH{1'b1}};
    assign mismatch_b = unit_read_b_q && mbist_b_rdata != {DATA_WIDTH{unit_expected_q}};
  end else begin : g_no_port_b
    assign mbist_b_en = 1'b0;
    assign mbist_b_men = 1'b0;
    assign mbist_b_wen = 1'b0;
    assign mbist_b_ren = 1'b0;
    assign mbist_b_addr = '0;
    assign mbist_b_din = '0;
    assign mbist_b_bm = '0;
    assign mismatch_b = 1'b0;
  end

  // fail flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (clear_fail) begin
      fail_q <= 1'b0;
    end else if (mismatch_a || mismatch_b) begin
      fail_q <= 1'b1;
    end
  end

  assign fail = fail_q;

endmodule
