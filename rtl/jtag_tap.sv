// IEEE 1149.1 test access port with IDCODE, BYPASS and the two memory BIST
// registers, without a boundary-scan register. Instruction and data registers
// capture and shift on the rising edge of tck, and tdo changes on the falling
// edge. MBIST_CTRL passes a run request to the BIST controller by a level
// handshake, and MBIST_STATUS reads the controller's flags through synchronizers.
module jtag_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_request,
  output logic [8:0]  mbist_mask,
  input  logic        mbist_acknowledge,
  input  logic [11:0] mbist_status
);

  localparam logic [3:0]  IDCODE       = 4'h1;
  localparam logic [3:0]  MBIST_CTRL   = 4'h8;
  localparam logic [3:0]  MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE = 32'h10004D43;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t  state_q;
  tap_state_t  state_next;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_q;
  logic [31:0] dr_q;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic        tdo_q;
  logic        request_q;
  logic [8:0]  mask_q;
  logic        acknowledge_sync;
  logic [11:0] status_sync;
  logic        handshake_idle;

  // state machine
  always_comb begin
    case (state_q)
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      // TEST_LOGIC_RESET
      default:          state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift_q <= 4'h0;
      ir_q <= IDCODE;
    end else begin
      if (state_q == CAPTURE_IR) begin
        ir_shift_q <= 4'b0001;
      end else if (state_q == SHIFT_IR) begin
        ir_shift_q <= {tdi, ir_shift_q[3:1]};
      end

      if (state_q == TEST_LOGIC_RESET) begin
        ir_q <= IDCODE;
      end else if (state_q == UPDATE_IR) begin
        ir_q <= ir_shift_q;
      end
    end
  end

  // data registers
  // One shift register serves every instruction. tdi enters at the top bit of
  // the selected register, and bit 0 always drives tdo.
  always_comb begin
    case (ir_q)
      IDCODE: begin
        dr_capture = IDCODE_VALUE;
        dr_shifted = {tdi, dr_q[31:1]};
      end
      MBIST_CTRL: begin
        dr_capture = {22'h0, mask_q, 1'b0};
        dr_shifted = {22'h0, tdi, dr_q[9:1]};
      end
      MBIST_STATUS: begin
        dr_capture = {20'h0, status_sync};
        dr_shifted = {20'h0, tdi, dr_q[11:1]};
      end
      default: begin
        dr_capture = 32'h0;
        dr_shifted = {31'h0, tdi};
      end
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_q <= 32'h0;
    end else if (state_q == CAPTURE_DR) begin
      dr_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_q <= dr_shifted;
    end
  end

  // test data out
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_q[0];
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

  // BIST request handshake
  // The mask crosses to core_clk unsynchronized, so it only changes while
  // neither the request nor its acknowledge is high.
  sync_2ff #(
    .WIDTH (13)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     ({mbist_acknowledge, mbist_status}),
    .q     ({acknowledge_sync, status_sync})
  );

  assign handshake_idle = !request_q && !acknowledge_sync;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      mask_q <= 9'h0;
    end else if (state_q == UPDATE_DR && ir_q == MBIST_CTRL && handshake_idle) begin
      request_q <= dr_q[0];
      mask_q <= dr_q[9:1];
    end else if (acknowledge_sync) begin
      request_q <= 1'b0;
    end
  end

  assign mbist_request = request_q;
  assign mbist_mask = mask_q;

endmodule
