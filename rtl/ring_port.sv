// Register ring stage on the ring clock. Each 48-bit frame is received into a
// shift register, held, and sent again exactly 96 ring cycles after its first
// bit was sampled. A command with hop count 0 is executed through a four-phase
// handshake with config_regs and leaves as its response; other commands leave
// with the hop count less one, and responses leave unchanged. The handshake
// has the 47 cycles between the end of reception and the start of sending.
module ring_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        ring_sync_in,
  input  logic        ring_data_in,
  output logic        ring_sync_out,
  output logic        ring_data_out,

  // register bus to config_regs
  output logic        register_request,
  output logic        register_write,
  output logic [10:0] register_address,
  output logic [31:0] register_wdata,
  input  logic        register_acknowledge,
  input  logic [31:0] register_rdata
);

  localparam int FRAME_BITS = 48;

  // Countdown from the end of reception to the first output bit: the frame is
  // held on the 49th edge after its first bit was sampled and sent on the 96th.
  localparam logic [5:0] SEND_DELAY = 6'd47;

  logic        sync_in_q;
  logic        data_in_q;
  logic [47:0] receive_q;
  logic [5:0]  receive_count_q;
  logic        frame_complete;
  logic        command_here;
  logic        header_clk;
  logic        data_clk;
  logic [15:0] header_q;
  logic [31:0] data_q;
  logic        pending_q;
  logic        request_q;
  logic        acknowledge_sync;
  logic        response_capture;
  logic        data_load;
  logic [5:0]  send_count_q;
  logic        send_load;
  logic [47:0] send_frame;
  logic [47:0] send_q;
  logic        sync_out_q;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_in_q <= 1'b0;
      data_in_q <= 1'b0;
    end else begin
      sync_in_q <= ring_sync_in;
      data_in_q <= ring_data_in;
    end
  end

  // reception
  always_ff @(posedge clk) begin
    receive_q <= {receive_q[46:0], data_in_q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_count_q <= 6'd0;
    end else if (sync_in_q) begin
      receive_count_q <= 6'd1;
    end else if (frame_complete) begin
      receive_count_q <= 6'd0;
    end else if (receive_count_q != 6'd0) begin
      receive_count_q <= receive_count_q + 6'd1;
    end
  end

  assign frame_complete = receive_count_q == 6'(FRAME_BITS);

  // held frame
  // The data field is loaded twice: from the received frame, and with the
  // register value when a read is acknowledged.
  assign response_capture = request_q && acknowledge_sync && !header_q[11];
  assign data_load = frame_complete || response_capture;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (frame_complete),
    .test_enable (scan_enable),
    .gated_clk   (header_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q <= receive_q[47:32];
  end

  always_ff @(posedge data_clk) begin
    data_q <= frame_complete ? receive_q[31:0] : register_rdata;
  end

  assign command_here = !header_q[15] && header_q[14:12] == 3'd0;

  // handshake
  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (register_acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
    end else if (frame_complete) begin
      pending_q <= !receive_q[47] && receive_q[46:44] == 3'd0;
      request_q <= 1'b0;
    end else if (request_q) begin
      if (acknowledge_sync) begin
        pending_q <= 1'b0;
        request_q <= 1'b0;
      end
    end else if (pending_q && !acknowledge_sync) begin
      request_q <= 1'b1;
    end
  end

  assign register_request = request_q;
  assign register_write = header_q[11];
  assign register_address = header_q[10:0];
  assign register_wdata = data_q;

  // sending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_count_q <= 6'd0;
    end else if (frame_complete) begin
      send_count_q <= SEND_DELAY;
    end else if (send_count_q != 6'd0) begin
      send_count_q <= send_count_q - 6'd1;
    end
  end

  assign send_load = send_count_q == 6'd1;

  always_comb begin
    if (command_here) begin
      send_frame = {1'b1, header_q[14:0], data_q};
    end else if (header_q[15]) begin
      send_frame = {header_q, data_q};
    end else begin
      send_frame = {1'b0, header_q[14:12] - 3'd1, header_q[11:0], data_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_q <= 48'd0;
      sync_out_q <= 1'b0;
    end else begin
      send_q <= send_load ? send_frame : {send_q[46:0], 1'b0};
      sync_out_q <= send_load;
    end
  end

  assign ring_sync_out = sync_out_q;
  assign ring_data_out = send_q[47];

endmodule
