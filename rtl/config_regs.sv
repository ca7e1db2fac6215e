// Register file on the core clock. A ring command arrives by a four-phase
// handshake from ring_port: we copy it on the synchronized request, execute it
// (a register access takes one cycle, a channel-state access waits for
// channel_state), and raise the acknowledge with the read value held until the
// request falls. Every configuration output is a register.
module config_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // register bus from ring_port
  input  logic        register_request,
  input  logic        register_write,
  input  logic [10:0] register_address,
  input  logic [31:0] register_wdata,
  output logic        register_acknowledge,
  output logic [31:0] register_rdata,

  // channel-state access
  output logic        state_request,
  output logic        state_write,
  output logic [3:0]  state_channel,
  output logic [1:0]  state_word,
  output logic        state_half,
  output logic [31:0] state_wdata,
  input  logic        state_done,
  input  logic [31:0] state_rdata,

  // configuration
  output logic        capture_reset,
  output logic        datapath_reset,
  output logic [15:0] channel_enable,
  output logic [31:0] aid_center,
  output logic [15:0] aid_gain,
  output logic [1:0]  strobe_mode,
  output logic signed [7:0] strobe_start [3],
  output logic [5:0]  strobe_width [3],
  output logic        strobe_negative [3],
  output logic [7:0]  diff_fraction,
  output logic [7:0]  sum_fraction,
  output logic [3:0]  tap_offset_index [corr_pkg::NUM_TAPS],
  output logic        status_request,
  output logic [3:0]  status_value,

  // status sources
  input  logic        overrun_event,
  input  logic        mark_dropped_event,
  input  logic [31:0] sample_count,
  input  logic [31:0] core_cycle
);

  localparam int NUM_TAPS = corr_pkg::NUM_TAPS;

  localparam logic [10:0] ADDRESS_ID              = 11'h000;
  localparam logic [10:0] ADDRESS_CONTROL         = 11'h001;
  localparam logic [10:0] ADDRESS_STATUS          = 11'h002;
  localparam logic [10:0] ADDRESS_CHANNEL_ENABLE  = 11'h003;
  localparam logic [10:0] ADDRESS_AID_CENTER      = 11'h004;
  localparam logic [10:0] ADDRESS_AID_GAIN        = 11'h005;
  localparam logic [10:0] ADDRESS_STROBE_MODE     = 11'h006;
  localparam logic [10:0] ADDRESS_STROBE_PULSE    = 11'h007;
  localparam logic [10:0] ADDRESS_METRIC_FRACTION = 11'h00A;
  localparam logic [10:0] ADDRESS_STATUS_REQUEST  = 11'h00B;
  localparam logic [10:0] ADDRESS_SAMPLE_COUNT    = 11'h00C;
  localparam logic [10:0] ADDRESS_CORE_CYCLE      = 11'h00D;
  localparam logic [10:0] ADDRESS_TAP_OFFSET      = 11'h020;

  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'h01, 8'(NUM_TAPS)};

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    STATE_WAIT,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state_q;
  logic          request_sync;
  logic          accept;
  logic          command_clk;
  logic          command_write_q;
  logic [10:0]   command_address_q;
  logic [31:0]   command_wdata_q;
  logic          state_address;
  logic          tap_address;
  logic [4:0]    tap_index;
  logic          register_write_now;
  logic          response_load;
  logic          response_clk;
  logic [31:0]   response_q;
  logic [31:0]   read_value;
  logic          acknowledge_q;
  logic [1:0]    control_q;
  logic          overrun_q;
  logic          mark_dropped_q;
  logic          status_request_q;
  logic [1:0]    strobe_mode_q;
  logic          channel_enable_write;
  logic          channel_enable_clk;
  logic [15:0]   channel_enable_q;
  logic          aid_center_write;
  logic          aid_center_clk;
  logic [31:0]   aid_center_q;
  logic          aid_gain_write;
  logic          aid_gain_clk;
  logic [15:0]   aid_gain_q;
  logic          fraction_write;
  logic          fraction_clk;
  logic [15:0]   fraction_q;
  logic [2:0]    pulse_write;
  logic [2:0]    pulse_clk;
  logic [14:0]   pulse_value [3];
  logic [3:0]    tap_offset_q [NUM_TAPS];

  // handshake
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (register_request),
    .q     (request_sync)
  );

  assign accept = state_q == IDLE && request_sync;

  // The acknowledge crosses to the ring clock, so it has a register of its own
  // rather than a decode of the state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      acknowledge_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= ACCESS;
          end
        end

        ACCESS: begin
          if (state_address) begin
            state_q <= STATE_WAIT;
          end else begin
            state_q <= ACKNOWLEDGE;
            acknowledge_q <= 1'b1;
          end
        end

        STATE_WAIT: begin
          if (state_done) begin
            state_q <= ACKNOWLEDGE;
            acknowledge_q <= 1'b1;
          end
        end

        // ACKNOWLEDGE
        default: begin
          if (!request_sync) begin
            state_q <= IDLE;
            acknowledge_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // command copy
  // The ring side holds these fields while its request is high.
  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write_q <= register_write;
    command_address_q <= register_address;
    command_wdata_q <= register_wdata;
  end

  // address decode
  assign state_address = command_address_q[10:7] == 4'b1000;
  assign tap_address = command_address_q[10:5] == ADDRESS_TAP_OFFSET[10:5] && command_address_q[4:0] < 5'(NUM_TAPS);
  assign tap_index = command_address_q[4:0];
  assign register_write_now = state_q == ACCESS && command_write_q && !state_address;

  // read value
  always_comb begin
    read_value = 32'h0;
    if (tap_address) begin
      for (int tap = 0; tap < NUM_TAPS; tap++) begin
        if (tap_index == 5'(tap)) begin
          read_value = {28'h0, tap_offset_q[tap]};
        end
      end
    end else begin
      case (command_address_q)
        ADDRESS_ID:                   read_value = ID_VALUE;
        ADDRESS_CONTROL:              read_value = {30'h0, control_q};
        ADDRESS_STATUS:               read_value = {28'h0, status_value};
        ADDRESS_CHANNEL_ENABLE:       read_value = {16'h0, channel_enable_q};
        ADDRESS_AID_CENTER:           read_value = aid_center_q;
        ADDRESS_AID_GAIN:             read_value = {16'h0, aid_gain_q};
        ADDRESS_STROBE_MODE:          read_value = {30'h0, strobe_mode_q};
        ADDRESS_STROBE_PULSE:         read_value = {15'h0, pulse_value[0][14], 2'b00, pulse_value[0][13:0]};
        ADDRESS_STROBE_PULSE + 11'd1: read_value = {15'h0, pulse_value[1][14], 2'b00, pulse_value[1][13:0]};
        ADDRESS_STROBE_PULSE + 11'd2: read_value = {15'h0, pulse_value[2][14], 2'b00, pulse_value[2][13:0]};
        ADDRESS_METRIC_FRACTION:      read_value = {16'h0, fraction_q};
        ADDRESS_SAMPLE_COUNT:         read_value = sample_count;
        ADDRESS_CORE_CYCLE:           read_value = core_cycle;
        default:                      read_value = 32'h0;
      endcase
    end
  end

  // response
  assign response_load = (state_q == ACCESS && !state_address) || (state_q == STATE_WAIT && state_done);

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_q <= state_q == STATE_WAIT ? state_rdata : read_value;
  end

  // control, status and strobe mode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= 2'b11;
      overrun_q <= 1'b0;
      mark_dropped_q <= 1'b0;
      status_request_q <= 1'b0;
      strobe_mode_q <= 2'd0;
    end else begin
      status_request_q <= register_write_now && command_address_q == ADDRESS_STATUS_REQUEST;
      if (register_write_now && command_address_q == ADDRESS_CONTROL) begin
        control_q <= command_wdata_q[1:0];
      end
      if (register_write_now && command_address_q == ADDRESS_STROBE_MODE) begin
        strobe_mode_q <= command_wdata_q[1:0];
      end

      // A new event wins over a clear in the same cycle.
      if (overrun_event) begin
        overrun_q <= 1'b1;
      end else if (register_write_now && command_address_q == ADDRESS_STATUS && command_wdata_q[0]) begin
        overrun_q <= 1'b0;
      end
      if (mark_dropped_event) begin
        mark_dropped_q <= 1'b1;
      end else if (register_write_now && command_address_q == ADDRESS_STATUS && command_wdata_q[1]) begin
        mark_dropped_q <= 1'b0;
      end
    end
  end

  // channel enable
  assign channel_enable_write = register_write_now && command_address_q == ADDRESS_CHANNEL_ENABLE;

  clock_gate u_channel_enable_gate (
    .clk         (clk),
    .enable      (channel_enable_write),
    .test_enable (scan_enable),
    .gated_clk   (channel_enable_clk)
  );

  always_ff @(posedge channel_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable_q <= 16'h0;
    end else begin
      channel_enable_q <= command_wdata_q[15:0];
    end
  end

  // carrier aiding
  assign aid_center_write = register_write_now && command_address_q == ADDRESS_AID_CENTER;
  assign aid_gain_write = register_write_now && command_address_q == ADDRESS_AID_GAIN;

  clock_gate u_aid_center_gate (
    .clk         (clk),
    .enable      (aid_center_write),
    .test_enable (scan_enable),
    .gated_clk   (aid_center_clk)
  );

  clock_gate u_aid_gain_gate (
    .clk         (clk),
    .enable      (aid_gain_write),
    .test_enable (scan_enable),
    .gated_clk   (aid_gain_clk)
  );

  always_ff @(posedge aid_center_clk or negedge rst_n) begin
    if (!rst_n) begin
      aid_center_q <= 32'h0;
    end else begin
      aid_center_q <= command_wdata_q;
    end
  end

  always_ff @(posedge aid_gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      aid_gain_q <= 16'h0;
    end else begin
      aid_gain_q <= command_wdata_q[15:0];
    end
  end

  // strobe pulses
  for (genvar pulse = 0; pulse < 3; pulse++) begin : g_pulse
    assign pulse_write[pulse] = register_write_now && command_address_q == ADDRESS_STROBE_PULSE + 11'(pulse);

    clock_gate u_pulse_gate (
      .clk         (clk),
      .enable      (pulse_write[pulse]),
      .test_enable (scan_enable),
      .gated_clk   (pulse_clk[pulse])
    );

    logic [14:0] pulse_q;

    always_ff @(posedge pulse_clk[pulse] or negedge rst_n) begin
      if (!rst_n) begin
        pulse_q <= 15'h0;
      end else begin
        pulse_q <= {command_wdata_q[16], command_wdata_q[13:0]};
      end
    end

    assign pulse_value[pulse] = pulse_q;
    assign strobe_start[pulse] = pulse_q[7:0];
    assign strobe_width[pulse] = pulse_q[13:8];
    assign strobe_negative[pulse] = pulse_q[14];
  end

  // metric fractions
  assign fraction_write = register_write_now && command_address_q == ADDRESS_METRIC_FRACTION;

  clock_gate u_fraction_gate (
    .clk         (clk),
    .enable      (fraction_write),
    .test_enable (scan_enable),
    .gated_clk   (fraction_clk)
  );

  always_ff @(posedge fraction_clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_q <= 16'h0;
    end else begin
      fraction_q <= command_wdata_q[15:0];
    end
  end

  // tap offsets
  // Four bits a tap: plain enables serve better here than a gate each.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < NUM_TAPS; tap++) begin
        tap_offset_q[tap] <= 4'd8;
      end
    end else if (register_write_now && tap_address) begin
      for (int tap = 0; tap < NUM_TAPS; tap++) begin
        if (tap_index == 5'(tap)) begin
          tap_offset_q[tap] <= command_wdata_q[3:0];
        end
      end
    end
  end

  // outputs
  assign register_acknowledge = acknowledge_q;
  assign register_rdata = response_q;

  assign state_request = state_q == STATE_WAIT;
  assign state_write = command_write_q;
  assign state_channel = command_address_q[6:3];
  assign state_word = command_address_q[2:1];
  assign state_half = command_address_q[0];
  assign state_wdata = command_wdata_q;

  assign capture_reset = control_q[0];
  assign datapath_reset = control_q[1];
  assign channel_enable = channel_enable_q;
  assign aid_center = aid_center_q;
  assign aid_gain = aid_gain_q;
  assign strobe_mode = strobe_mode_q;
  assign diff_fraction = fraction_q[7:0];
  assign sum_fraction = fraction_q[15:8];
  assign tap_offset_index = tap_offset_q;
  assign status_request = status_request_q;
  assign status_value = {control_q, mark_dropped_q, overrun_q};

endmodule
