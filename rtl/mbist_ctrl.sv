// Memory BIST controller on core_clk. It takes a run request from the TAP by a
// level handshake, then runs March C- on every selected macro at once, one
// operation a cycle over addresses 0 to 255: the single-port macros and port A
// of the two-port macros first, then port B of the two-port macros, each port
// with its own full March. The collars turn the registered command bus into
// macro pins and keep sticky fail flags, which are read back as the status.
module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [8:0]  request_mask,
  output logic        acknowledge,
  output logic [11:0] status,
  input  logic [8:0]  collar_fail,
  output logic        bist_enable,
  output logic [8:0]  collar_select,
  output logic        clear_fail,
  output logic        command_valid,
  output logic        command_write,
  output logic        command_port_b,
  output logic [7:0]  command_address,
  output logic        command_data
);

  // macros 7 and 8 (SBUF0, SBUF1) have a second port
  localparam logic [8:0] TWO_PORT_MACROS = 9'b1_1000_0000;

  // A command's fail flag is set four cycles after the command register
  // (collar, macro, unit, compare), and the report reads it one cycle later.
  localparam logic [2:0] DRAIN_CYCLES = 3'd3;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN,
    REPORT,
    FINISH
  } bist_state_t;

  bist_state_t state_q;
  logic        request_sync;
  logic        acknowledge_q;
  logic        accept;
  logic [8:0]  mask_q;
  logic        bist_enable_q;
  logic        done_q;
  logic        pass_q;
  logic        clear_fail_q;
  logic [2:0]  element_q;
  logic        second_q;
  logic [7:0]  address_q;
  logic        port_b_q;
  logic [2:0]  drain_q;
  logic        element_last_operation;
  logic        element_descending;
  logic        element_last_address;
  logic        operation_write;
  logic        operation_data;
  logic        command_valid_q;
  logic        command_write_q;
  logic        command_port_b_q;
  logic [7:0]  command_address_q;
  logic        command_data_q;

  // request handshake
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The TAP holds the mask from before the request rises until the
  // acknowledge has fallen, so we take it unsynchronized on acceptance.
  assign accept = state_q == IDLE && request_sync && !acknowledge_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
      mask_q <= 9'h0;
    end else if (accept) begin
      acknowledge_q <= 1'b1;
      mask_q <= request_mask;
    end else if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  // March C- elements
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: down r0
  assign element_last_operation = element_q == 3'd0 || element_q == 3'd5 || second_q;
  assign element_descending = element_q >= 3'd3;
  assign element_last_address = element_descending ? address_q == 8'h00 : address_q == 8'hFF;
  assign operation_write = element_q == 3'd0 || second_q;

  always_comb begin
    case (element_q)
      3'd1:    operation_data = second_q;
      3'd2:    operation_data = !second_q;
      3'd3:    operation_data = second_q;
      3'd4:    operation_data = !second_q;
      default: operation_data = 1'b0;
    endcase
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      element_q <= 3'd0;
      second_q <= 1'b0;
      address_q <= 8'h00;
      port_b_q <= 1'b0;
      drain_q <= 3'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= CLEAR;
            element_q <= 3'd0;
            second_q <= 1'b0;
            address_q <= 8'h00;
            port_b_q <= 1'b0;
          end
        end

        CLEAR: begin
          state_q <= MARCH;
        end

        MARCH: begin
          if (!element_last_operation) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (!element_last_address) begin
              address_q <= element_descending ? address_q - 8'd1 : address_q + 8'd1;
            end else if (element_q != 3'd5) begin
              element_q <= element_q + 3'd1;
              address_q <= element_q >= 3'd2 ? 8'hFF : 8'h00;
            end else if (!port_b_q && (mask_q & TWO_PORT_MACROS) != 9'h0) begin
              element_q <= 3'd0;
              address_q <= 8'h00;
              port_b_q <= 1'b1;
            end else begin
              state_q <= DRAIN;
              drain_q <= 3'd0;
            end
          end
        end

        DRAIN: begin
          if (drain_q == DRAIN_CYCLES) begin
            state_q <= REPORT;
          end else begin
            drain_q <= drain_q + 3'd1;
          end
        end

        REPORT: begin
          state_q <= FINISH;
        end

        // FINISH
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // command bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
      command_write_q <= 1'b0;
      command_port_b_q <= 1'b0;
      command_address_q <= 8'h00;
      command_data_q <= 1'b0;
    end else begin
      command_valid_q <= state_q == MARCH;
      command_write_q <= operation_write;
      command_port_b_q <= port_b_q;
      command_address_q <= address_q;
      command_data_q <= operation_data;
    end
  end

  assign command_valid = command_valid_q;
  assign command_write = command_write_q;
  assign command_port_b = command_port_b_q;
  assign command_address = command_address_q;
  assign command_data = command_data_q;
  assign collar_select = mask_q;

  // enable and status
  // The enable doubles as the busy flag. Pass settles one cycle before done,
  // and busy falls one cycle after it, so the TAP's separate synchronizers
  // never show done with a stale pass or an idle controller that has not
  // finished.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
      done_q <= 1'b0;
      pass_q <= 1'b0;
      clear_fail_q <= 1'b0;
    end else begin
      clear_fail_q <= accept;
      if (accept) begin
        bist_enable_q <= 1'b1;
        done_q <= 1'b0;
        pass_q <= 1'b0;
      end else if (state_q == REPORT) begin
        pass_q <= collar_fail == 9'h0;
      end else if (state_q == FINISH) begin
        done_q <= 1'b1;
      end else if (state_q == IDLE && done_q) begin
        bist_enable_q <= 1'b0;
      end
    end
  end

  assign bist_enable = bist_enable_q;
  assign clear_fail = clear_fail_q;
  assign acknowledge = acknowledge_q;
  assign status = {collar_fail, pass_q, done_q, bist_enable_q};

endmodule
