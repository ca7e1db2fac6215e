// Unit testbench: four chained ring stages, each with its register file and a channel-state stand-in
`timescale 1ns / 1ps

// Stand-in for channel_state: 16 channels of four 64-bit words, answering each
// access after a random delay of up to one block period.
module ring_tb_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        state_request,
  input  logic        state_write,
  input  logic [3:0]  state_channel,
  input  logic [1:0]  state_word,
  input  logic        state_half,
  input  logic [31:0] state_wdata,
  output logic        state_done,
  output logic [31:0] state_rdata
);

  localparam int BLOCK_CYCLES = 192;

  logic [31:0] memory [128];
  int          wait_q;
  logic        busy_q;

  initial begin
    for (int index = 0; index < 128; index++) begin
      memory[index] = 32'hC0DE_0000 ^ (index * 32'h0001_0203);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      wait_q <= 0;
      state_done <= 1'b0;
      state_rdata <= 32'h0;
    end else begin
      state_done <= 1'b0;
      if (state_request && !busy_q && !state_done) begin
        busy_q <= 1'b1;
        wait_q <= $urandom_range(BLOCK_CYCLES, 1);
      end else if (busy_q) begin
        if (wait_q > 1) begin
          wait_q <= wait_q - 1;
        end else begin
          busy_q <= 1'b0;
          state_done <= 1'b1;
          if (state_write) begin
            memory[{state_channel, state_word, state_half}] <= state_wdata;
          end
          state_rdata <= memory[{state_channel, state_word, state_half}];
        end
      end
    end
  end

endmodule

// One chip's ring stage and register file
module ring_tb_chip (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_sync_in,
  input  logic        ring_data_in,
  output logic        ring_sync_out,
  output logic        ring_data_out,
  input  logic        overrun_event,
  input  logic        mark_dropped_event,
  input  logic [31:0] sample_count,
  input  logic [31:0] core_cycle,
  output logic        ring_rst_n,
  output logic        capture_reset,
  output logic        datapath_reset,
  output logic [15:0] channel_enable,
  output logic [31:0] aid_center,
  output logic [15:0] aid_gain,
  output logic [1:0]  strobe_mode,
  output logic signed [7:0] pulse_start [3],
  output logic [5:0]  pulse_width [3],
  output logic        pulse_negative [3],
  output logic [7:0]  diff_fraction,
  output logic [7:0]  sum_fraction,
  output logic [3:0]  tap_offset [corr_pkg::NUM_TAPS],
  output logic        status_request,
  output logic [3:0]  status_value
);

  logic        register_request;
  logic        register_write;
  logic [10:0] register_address;
  logic [31:0] register_wdata;
  logic        register_acknowledge;
  logic [31:0] register_rdata;
  logic        state_request;
  logic        state_write;
  logic [3:0]  state_channel;
  logic [1:0]  state_word;
  logic        state_half;
  logic [31:0] state_wdata;
  logic        state_done;
  logic [31:0] state_rdata;

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  ring_port u_ring (
    .clk                  (ring_clk),
    .rst_n                (ring_rst_n),
    .scan_enable          (1'b0),
    .ring_sync_in         (ring_sync_in),
    .ring_data_in         (ring_data_in),
    .ring_sync_out        (ring_sync_out),
    .ring_data_out        (ring_data_out),
    .register_request     (register_request),
    .register_write       (register_write),
    .register_address     (register_address),
    .register_wdata       (register_wdata),
    .register_acknowledge (register_acknowledge),
    .register_rdata       (register_rdata)
  );

  config_regs u_config (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_enable          (1'b0),
    .register_request     (register_request),
    .register_write       (register_write),
    .register_address     (register_address),
    .register_wdata       (register_wdata),
    .register_acknowledge (register_acknowledge),
    .register_rdata       (register_rdata),
    .state_request        (state_request),
    .state_write          (state_write),
    .state_channel        (state_channel),
    .state_word           (state_word),
    .state_half           (state_half),
    .state_wdata          (state_wdata),
    .state_done           (state_done),
    .state_rdata          (state_rdata),
    .capture_reset        (capture_reset),
    .datapath_reset       (datapath_reset),
    .channel_enable       (channel_enable),
    .aid_center           (aid_center),
    .aid_gain             (aid_gain),
    .strobe_mode          (strobe_mode),
    .strobe_start         (pulse_start),
    .strobe_width         (pulse_width),
    .strobe_negative      (pulse_negative),
    .diff_fraction        (diff_fraction),
    .sum_fraction         (sum_fraction),
    .tap_offset_index     (tap_offset),
    .status_request       (status_request),
    .status_value         (status_value),
    .overrun_event        (overrun_event),
    .mark_dropped_event   (mark_dropped_event),
    .sample_count         (sample_count),
    .core_cycle           (core_cycle)
  );

  ring_tb_state u_state (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .state_request (state_request),
    .state_write   (state_write),
    .state_channel (state_channel),
    .state_word    (state_word),
    .state_half    (state_half),
    .state_wdata   (state_wdata),
    .state_done    (state_done),
    .state_rdata   (state_rdata)
  );

endmodule

module ring_tb;

  localparam int CHIPS = 4;
  localparam int NUM_TAPS = corr_pkg::NUM_TAPS;
  localparam real CORE_PERIOD = 7.405;
  localparam real RING_PERIOD = 40.0;

  // Each stage sends 96 cycles after it samples; one more cycle takes the
  // bit to the next stage's pin register.
  localparam int CHAIN_LATENCY = CHIPS * 97;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        sync_chain [CHIPS + 1];
  logic        data_chain [CHIPS + 1];
  logic        ring_rst_n [CHIPS];
  logic        overrun_event [CHIPS];
  logic        mark_dropped_event [CHIPS];
  logic        capture_reset [CHIPS];
  logic        datapath_reset [CHIPS];
  logic [15:0] channel_enable [CHIPS];
  logic [31:0] aid_center [CHIPS];
  logic [15:0] aid_gain [CHIPS];
  logic [1:0]  strobe_mode [CHIPS];
  logic signed [7:0] pulse_start [CHIPS][3];
  logic [5:0]  pulse_width [CHIPS][3];
  logic        pulse_negative [CHIPS][3];
  logic [7:0]  diff_fraction [CHIPS];
  logic [7:0]  sum_fraction [CHIPS];
  logic [3:0]  tap_offset [CHIPS][NUM_TAPS];
  logic        status_request [CHIPS];
  logic [3:0]  status_value [CHIPS];
  int          status_requests [CHIPS];

  int          ring_cycle = 0;
  int          errors = 0;
  int          received = 0;
  int          checked_sends = 0;
  logic [47:0] send_queue [$];
  logic [47:0] expect_queue [$];
  int          expect_cycle [$];
  logic        station_busy = 1'b0;
  logic        checking = 1'b1;

  // register model of each chip
  logic [31:0] model_register [CHIPS][int];
  logic [31:0] model_state [CHIPS][128];

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(RING_PERIOD / 2.0) ring_clk = !ring_clk;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  for (genvar chip = 0; chip < CHIPS; chip++) begin : g_chip
    ring_tb_chip u_chip (
      .core_clk           (core_clk),
      .ring_clk           (ring_clk),
      .rst_n              (rst_n),
      .ring_sync_in       (sync_chain[chip]),
      .ring_data_in       (data_chain[chip]),
      .ring_sync_out      (sync_chain[chip + 1]),
      .ring_data_out      (data_chain[chip + 1]),
      .overrun_event      (overrun_event[chip]),
      .mark_dropped_event (mark_dropped_event[chip]),
      .sample_count       (32'h5A00_0000 + chip),
      .core_cycle         (32'hC700_0000 + chip),
      .ring_rst_n         (ring_rst_n[chip]),
      .capture_reset      (capture_reset[chip]),
      .datapath_reset     (datapath_reset[chip]),
      .channel_enable     (channel_enable[chip]),
      .aid_center         (aid_center[chip]),
      .aid_gain           (aid_gain[chip]),
      .strobe_mode        (strobe_mode[chip]),
      .pulse_start        (pulse_start[chip]),
      .pulse_width        (pulse_width[chip]),
      .pulse_negative     (pulse_negative[chip]),
      .diff_fraction      (diff_fraction[chip]),
      .sum_fraction       (sum_fraction[chip]),
      .tap_offset         (tap_offset[chip]),
      .status_request     (status_request[chip]),
      .status_value       (status_value[chip])
    );

    always @(posedge core_clk) begin
      if (status_request[chip]) begin
        status_requests[chip] <= status_requests[chip] + 1;
      end
    end
  end

  function automatic logic [47:0] frame(input logic response, input int hop, input logic write,
                                        input logic [10:0] address, input logic [31:0] data);
    return {response, 3'(hop), write, address, data};
  endfunction

  // register model
  function automatic void model_reset();
    for (int chip = 0; chip < CHIPS; chip++) begin
      model_register[chip].delete();
      model_register[chip][11'h001] = 32'h3;
      for (int tap = 0; tap < NUM_TAPS; tap++) begin
        model_register[chip][11'h020 + tap] = 32'h8;
      end
    end
  endfunction

  function automatic logic [31:0] model_access(input int chip, input logic write, input logic [10:0] address,
                                               input logic [31:0] data);
    logic [31:0] mask;
    logic [31:0] value;
    int          state_index;

    if (address[10:7] == 4'b1000) begin
      state_index = int'(address[6:0]);
      if (write) begin
        model_state[chip][state_index] = data;
      end
      return write ? data : model_state[chip][state_index];
    end

    case (address)
      11'h001: mask = 32'h0000_0003;
      11'h003: mask = 32'h0000_FFFF;
      11'h004: mask = 32'hFFFF_FFFF;
      11'h005: mask = 32'h0000_FFFF;
      11'h006: mask = 32'h0000_0003;
      11'h007, 11'h008, 11'h009: mask = 32'h0001_3FFF;
      11'h00A: mask = 32'h0000_FFFF;
      default: mask = (address >= 11'h020 && address < 11'h020 + NUM_TAPS) ? 32'hF : 32'h0;
    endcase

    if (write) begin
      if (address == 11'h002) begin
        value = model_register[chip].exists(11'h002) ? model_register[chip][11'h002] : 32'h0;
        model_register[chip][11'h002] = value & ~data & 32'h3;
      end else if (mask != 32'h0) begin
        model_register[chip][address] = data & mask;
      end
      return data;
    end

    case (address)
      11'h000: return {16'h4D43, 8'h01, 8'(NUM_TAPS)};
      11'h002: begin
        value = model_register[chip].exists(11'h002) ? model_register[chip][11'h002] : 32'h0;
        return value | (model_register[chip][11'h001] << 2);
      end
      11'h00C: return 32'h5A00_0000 + chip;
      11'h00D: return 32'hC700_0000 + chip;
      default: return model_register[chip].exists(address) ? model_register[chip][address] : 32'h0;
    endcase
  endfunction

  // What the station receives for a frame it sent
  function automatic logic [47:0] expected_return(input logic [47:0] sent);
    int hop;

    hop = int'(sent[46:44]);
    if (sent[47]) begin
      return sent;
    end
    if (hop >= CHIPS) begin
      return frame(1'b0, hop - CHIPS, sent[43], sent[42:32], sent[31:0]);
    end
    return frame(1'b1, 0, sent[43], sent[42:32], model_access(hop, sent[43], sent[42:32], sent[31:0]));
  endfunction

  // station: sender
  // Frames leave back to back, each sampled by the first chip 48 cycles after
  // the previous one.
  task automatic send(input logic [47:0] value);
    send_queue.push_back(value);
  endtask

  initial begin
    sync_chain[0] = 1'b0;
    data_chain[0] = 1'b0;
    forever begin
      @(negedge ring_clk);
      if (send_queue.size() > 0) begin
        logic [47:0] value;

        value = send_queue.pop_front();
        station_busy = 1'b1;
        if (checking) begin
          checked_sends++;
          expect_queue.push_back(expected_return(value));
          expect_cycle.push_back(ring_cycle + CHAIN_LATENCY);
        end
        for (int bit_index = 47; bit_index >= 0; bit_index--) begin
          sync_chain[0] = bit_index == 47;
          data_chain[0] = value[bit_index];
          if (bit_index != 0) begin
            @(negedge ring_clk);
          end
        end
        station_busy = 1'b0;
      end else begin
        sync_chain[0] = 1'b0;
        data_chain[0] = 1'b0;
      end
    end
  end

  // station: receiver
  initial begin
    logic [47:0] value;
    int          first_cycle;
    logic        cut;

    forever begin
      @(posedge ring_clk);
      if (sync_chain[CHIPS] === 1'b1) begin
        first_cycle = ring_cycle;
        value = 48'h0;
        cut = 1'b0;
        for (int bit_index = 47; bit_index >= 0; bit_index--) begin
          value[bit_index] = data_chain[CHIPS];
          cut = cut || !rst_n;
          if (bit_index != 0) begin
            @(posedge ring_clk);
            if (sync_chain[CHIPS] !== 1'b0) begin
              $error("sync high inside a frame at cycle %0d", ring_cycle);
              errors++;
            end
          end
        end
        received++;
        if (cut || !checking) begin
          received--;
        end else if (expect_queue.size() == 0) begin
          $error("unexpected frame %012h at cycle %0d", value, first_cycle);
          errors++;
        end else begin
          logic [47:0] wanted;
          int          wanted_cycle;

          wanted = expect_queue.pop_front();
          wanted_cycle = expect_cycle.pop_front();
          if (value !== wanted) begin
            $error("frame %012h, expected %012h", value, wanted);
            errors++;
          end
          if (first_cycle != wanted_cycle) begin
            $error("frame %012h arrived at cycle %0d, expected %0d", value, first_cycle, wanted_cycle);
            errors++;
          end
        end
      end
    end
  end

  task automatic drain();
    wait (send_queue.size() == 0 && !station_busy);
    wait (expect_queue.size() == 0);
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic check_value(input string what, input logic [31:0] value, input logic [31:0] wanted);
    if (value !== wanted) begin
      $error("%s is %h, expected %h", what, value, wanted);
      errors++;
    end
  endtask

  // watchdog
  initial begin
    #3ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int random_frames;

    for (int chip = 0; chip < CHIPS; chip++) begin
      overrun_event[chip] = 1'b0;
      mark_dropped_event[chip] = 1'b0;
      status_requests[chip] = 0;
      for (int index = 0; index < 128; index++) begin
        model_state[chip][index] = 32'hC0DE_0000 ^ (index * 32'h0001_0203);
      end
    end
    model_reset();

    // rst_n falls just before the first clock edge, because a flop with an
    // asynchronous reset leaves its random power-up state only on that edge.
    #1 rst_n = 1'b0;
    repeat (5) @(posedge core_clk);
    #1 rst_n = 1'b1;
    wait (ring_rst_n[CHIPS - 1]);

    // identity and reset values of every chip
    for (int chip = 0; chip < CHIPS; chip++) begin
      send(frame(1'b0, chip, 1'b0, 11'h000, 32'h0));
      send(frame(1'b0, chip, 1'b0, 11'h001, 32'h0));
      send(frame(1'b0, chip, 1'b0, 11'h002, 32'h0));
      send(frame(1'b0, chip, 1'b0, 11'h020, 32'h0));
    end
    drain();
    for (int chip = 0; chip < CHIPS; chip++) begin
      check_value("capture_reset", 32'(capture_reset[chip]), 32'h1);
      check_value("datapath_reset", 32'(datapath_reset[chip]), 32'h1);
    end

    // writes then reads, back to back, with two frames to one register
    for (int chip = 0; chip < CHIPS; chip++) begin
      send(frame(1'b0, chip, 1'b1, 11'h004, 32'hA1D0_0000 + chip));
      send(frame(1'b0, chip, 1'b0, 11'h004, 32'h0));
      send(frame(1'b0, chip, 1'b1, 11'h003, 32'hFFFF_0F00 | chip));
      send(frame(1'b0, chip, 1'b1, 11'h008, 32'hFFFF_AA85));
      send(frame(1'b0, chip, 1'b1, 11'h00A, 32'h0000_4020 + chip));
      send(frame(1'b0, chip, 1'b1, 11'h020 + 11'(chip), 32'h0000_0003));
      send(frame(1'b0, chip, 1'b1, 11'h001, 32'h0000_0002));
      send(frame(1'b0, chip, 1'b0, 11'h008, 32'h0));
      send(frame(1'b0, chip, 1'b0, 11'h002, 32'h0));
    end
    drain();
    for (int chip = 0; chip < CHIPS; chip++) begin
      check_value("aid_center", aid_center[chip], 32'hA1D0_0000 + chip);
      check_value("channel_enable", 32'(channel_enable[chip]), 32'h0000_0F00 | chip);
      check_value("pulse 1 start", {24'h0, pulse_start[chip][1]}, 32'h85);
      check_value("pulse 1 width", 32'(pulse_width[chip][1]), 32'h2A);
      check_value("pulse 1 negative", 32'(pulse_negative[chip][1]), 32'h1);
      check_value("pulse 0 width", 32'(pulse_width[chip][0]), 32'h0);
      check_value("diff fraction", 32'(diff_fraction[chip]), 32'h20 + chip);
      check_value("sum fraction", 32'(sum_fraction[chip]), 32'h40);
      check_value("tap offset", 32'(tap_offset[chip][chip]), 32'h3);
      check_value("last tap offset", 32'(tap_offset[chip][NUM_TAPS - 1]), 32'h8);
      check_value("capture_reset", 32'(capture_reset[chip]), 32'h0);
      check_value("datapath_reset", 32'(datapath_reset[chip]), 32'h1);
    end

    // unmapped addresses, read-only registers, the status request
    send(frame(1'b0, 1, 1'b1, 11'h00E, 32'hFFFF_FFFF));
    send(frame(1'b0, 1, 1'b0, 11'h00E, 32'h0));
    send(frame(1'b0, 1, 1'b1, 11'h000, 32'hFFFF_FFFF));
    send(frame(1'b0, 1, 1'b0, 11'h000, 32'h0));
    send(frame(1'b0, 1, 1'b1, 11'h020 + 11'(NUM_TAPS), 32'h5));
    send(frame(1'b0, 1, 1'b0, 11'h020 + 11'(NUM_TAPS), 32'h0));
    send(frame(1'b0, 1, 1'b0, 11'h480, 32'h0));
    send(frame(1'b0, 1, 1'b0, 11'h00C, 32'h0));
    send(frame(1'b0, 1, 1'b0, 11'h00D, 32'h0));
    send(frame(1'b0, 1, 1'b1, 11'h00B, 32'h1234_5678));
    send(frame(1'b0, 1, 1'b0, 11'h00B, 32'h0));
    drain();
    check_value("status requests", 32'(status_requests[1]), 32'h1);
    check_value("status requests", 32'(status_requests[0]), 32'h0);

    // sticky status bits: set by events, cleared by writing 1
    @(posedge core_clk);
    overrun_event[2] <= 1'b1;
    mark_dropped_event[3] <= 1'b1;
    @(posedge core_clk);
    overrun_event[2] <= 1'b0;
    mark_dropped_event[3] <= 1'b0;
    model_register[2][11'h002] = 32'h1;
    model_register[3][11'h002] = 32'h2;
    send(frame(1'b0, 2, 1'b0, 11'h002, 32'h0));
    send(frame(1'b0, 3, 1'b0, 11'h002, 32'h0));
    send(frame(1'b0, 2, 1'b1, 11'h002, 32'h2));
    send(frame(1'b0, 2, 1'b0, 11'h002, 32'h0));
    send(frame(1'b0, 2, 1'b1, 11'h002, 32'h1));
    send(frame(1'b0, 2, 1'b0, 11'h002, 32'h0));
    send(frame(1'b0, 3, 1'b1, 11'h002, 32'h3));
    send(frame(1'b0, 3, 1'b0, 11'h002, 32'h0));
    drain();
    check_value("status value", 32'(status_value[3]), 32'h8);

    // frames past the last chip, and responses, which no chip executes
    send(frame(1'b0, 5, 1'b1, 11'h003, 32'h0000_FFFF));
    send(frame(1'b0, 7, 1'b0, 11'h000, 32'h0));
    send(frame(1'b1, 0, 1'b1, 11'h003, 32'h0000_FFFF));
    send(frame(1'b1, 2, 1'b1, 11'h004, 32'hDEAD_BEEF));
    send(frame(1'b0, 0, 1'b0, 11'h003, 32'h0));
    send(frame(1'b0, 2, 1'b0, 11'h004, 32'h0));
    drain();

    // channel state through the state port, with up to a block period of wait
    for (int chip = 0; chip < CHIPS; chip++) begin
      send(frame(1'b0, chip, 1'b0, 11'h400 + 11'(8 * chip + 3), 32'h0));
      send(frame(1'b0, chip, 1'b1, 11'h400 + 11'(8 * (15 - chip) + 6), 32'h5555_0000 + chip));
      send(frame(1'b0, chip, 1'b0, 11'h400 + 11'(8 * (15 - chip) + 6), 32'h0));
      send(frame(1'b0, chip, 1'b1, 11'h47F, 32'h7777_0000 + chip));
      send(frame(1'b0, chip, 1'b0, 11'h47F, 32'h0));
    end
    drain();

    // random traffic
    for (random_frames = 0; random_frames < 120; random_frames++) begin
      logic [10:0] address;
      int          pick;

      pick = $urandom_range(9, 0);
      case (pick)
        0, 1, 2: address = 11'h400 + 11'($urandom_range(127, 0));
        3:       address = 11'h020 + 11'($urandom_range(NUM_TAPS, 0));
        4:       address = 11'($urandom_range(2047, 0));
        default: address = 11'($urandom_range(13, 3));
      endcase
      if (address == 11'h001 || address == 11'h002 || address == 11'h00B) begin
        address = 11'h004;
      end
      send(frame($urandom_range(7, 0) == 0, $urandom_range(5, 0), $urandom_range(1, 0) == 1, address, $urandom()));
    end
    drain();

    // rst_n in mid-traffic: nothing leaves the ring while it is in reset, and
    // a frame sampled on the first edge after the ring's reset ends is served
    for (int index = 0; index < 6; index++) begin
      send(frame(1'b0, index % CHIPS, 1'b1, 11'h005, 32'h0000_1000 + index));
    end
    repeat (150) @(posedge ring_clk);
    checking = 1'b0;
    #3 rst_n = 1'b0;
    checked_sends -= expect_queue.size();
    expect_queue.delete();
    expect_cycle.delete();
    model_reset();
    fork
      begin
        repeat (120) begin
          @(posedge ring_clk);
          if (sync_chain[CHIPS] !== 1'b0) begin
            $error("ring_sync_out high in reset");
            errors++;
          end
        end
      end
    join
    wait (send_queue.size() == 0 && !station_busy);
    @(posedge core_clk);
    #1 rst_n = 1'b1;
    checking = 1'b1;
    @(posedge ring_rst_n[0]);
    send(frame(1'b0, 0, 1'b0, 11'h005, 32'h0));
    send(frame(1'b0, 3, 1'b0, 11'h001, 32'h0));
    send(frame(1'b0, 2, 1'b1, 11'h005, 32'h0000_00AB));
    send(frame(1'b0, 2, 1'b0, 11'h005, 32'h0));
    drain();

    if (received != checked_sends || received < 200) begin
      $error("%0d frames came back of %0d", received, checked_sends);
      errors++;
    end
    $display("ring_tb: %0d frames checked", received);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
