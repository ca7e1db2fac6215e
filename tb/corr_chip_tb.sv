// Self-checking top-level testbench of corr_chip, driven by the case files of one run
`timescale 1ns/1ps

module corr_chip_tb;

  // sizes of the case files
  localparam int PROGRAM_MAX = 4096;
  localparam int ADC_WORDS_MAX = 32768;
  localparam int EPOCH_MAX = 4096;
  localparam int MARK_MAX = 1024;
  localparam int NIBBLES_MAX = 32 + 20 * 16;
  localparam int RECORD_BITS = 4 * (24 + 12 * 21);
  localparam int BLOCKS_MAX = 8192;
  localparam int CHAIN_MAX = 4;
  localparam int QUEUE_MAX = 128;
  localparam int ERRORS_MAX = 20;

  // program operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_RING = 8'h01;
  localparam logic [7:0] OP_RING_WAIT = 8'h02;
  localparam logic [7:0] OP_WAIT_SAMPLE = 8'h03;
  localparam logic [7:0] OP_WAIT_NS = 8'h04;
  localparam logic [7:0] OP_ADC_STOP = 8'h05;
  localparam logic [7:0] OP_ADC_START = 8'h06;
  localparam logic [7:0] OP_RESET = 8'h07;
  localparam logic [7:0] OP_RELEASE = 8'h08;
  localparam logic [7:0] OP_MARK = 8'h09;
  localparam logic [7:0] OP_TRST = 8'h0A;
  localparam logic [7:0] OP_TRST_RELEASE = 8'h0B;
  localparam logic [7:0] OP_JTAG_IR = 8'h0C;
  localparam logic [7:0] OP_JTAG_DR = 8'h0D;
  localparam logic [7:0] OP_JTAG_RESET = 8'h0E;
  localparam logic [7:0] OP_JTAG_POLL = 8'h0F;
  localparam logic [7:0] OP_EXPECT_STATUS = 8'h10;
  localparam logic [7:0] OP_CUT = 8'h11;
  localparam logic [7:0] OP_CHAIN = 8'h12;
  localparam logic [7:0] OP_JTAG_SHIFT = 8'h13;
  localparam logic [7:0] OP_WAIT_RECORDS = 8'h14;
  localparam logic [7:0] OP_FIGURE = 8'h15;
  localparam logic [7:0] OP_DEADLINES = 8'h16;
  localparam logic [7:0] OP_TEST_MODE = 8'h17;

  // JTAG TAP states
  localparam logic [3:0] TAP_RESET = 4'd0;
  localparam logic [3:0] TAP_IDLE = 4'd1;
  localparam logic [3:0] TAP_SELECT_DR = 4'd2;
  localparam logic [3:0] TAP_CAPTURE_DR = 4'd3;
  localparam logic [3:0] TAP_SHIFT_DR = 4'd4;
  localparam logic [3:0] TAP_EXIT1_DR = 4'd5;
  localparam logic [3:0] TAP_PAUSE_DR = 4'd6;
  localparam logic [3:0] TAP_EXIT2_DR = 4'd7;
  localparam logic [3:0] TAP_UPDATE_DR = 4'd8;
  localparam logic [3:0] TAP_SELECT_IR = 4'd9;
  localparam logic [3:0] TAP_CAPTURE_IR = 4'd10;
  localparam logic [3:0] TAP_SHIFT_IR = 4'd11;
  localparam logic [3:0] TAP_EXIT1_IR = 4'd12;
  localparam logic [3:0] TAP_PAUSE_IR = 4'd13;
  localparam logic [3:0] TAP_EXIT2_IR = 4'd14;
  localparam logic [3:0] TAP_UPDATE_IR = 4'd15;

  // pins
  logic [3:0] adc_i = 4'd0;
  logic [3:0] adc_q = 4'd0;
  logic adc_clk = 1'b0;
  wire [3:0] res_data;
  wire res_frame;
  wire res_clk;
  logic ring_clk = 1'b0;
  logic ring_sync_in = 1'b0;
  logic ring_data_in = 1'b0;
  wire ring_sync_out;
  wire ring_data_out;
  logic time_mark = 1'b0;
  logic rst_n = 1'b1;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  wire tdo;
  logic core_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = 2'b00;
  wire [1:0] scan_out;

  corr_chip dut (
    .adc_i(adc_i),
    .adc_q(adc_q),
    .adc_clk(adc_clk),
    .res_data(res_data),
    .res_frame(res_frame),
    .res_clk(res_clk),
    .ring_clk(ring_clk),
    .ring_sync_in(ring_sync_in),
    .ring_data_in(ring_data_in),
    .ring_sync_out(ring_sync_out),
    .ring_data_out(ring_data_out),
    .time_mark(time_mark),
    .rst_n(rst_n),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .core_clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  string test_name = "";
  string case_dir = "";
  logic [31:0] run_header [0:15];
  logic [191:0] program_line [0:PROGRAM_MAX-1];
  logic [63:0] adc_word [0:ADC_WORDS_MAX-1];
  logic [RECORD_BITS-1:0] epoch_expected [0:EPOCH_MAX-1];
  logic [127:0] epoch_meta [0:EPOCH_MAX-1];
  logic [127:0] mark_meta [0:MARK_MAX-1];
  logic [1279:0] mark_state [0:MARK_MAX-1];
  int num_taps = 16;
  int group_variants [0:255];
  int group_last = 0;
  int program_length = 0;
  int adc_words = 0;
  int epoch_entries = 0;
  int mark_entries = 0;
  int watchdog_us = 0;

  // failures
  int errors = 0;
  bit finished = 1'b0;

  function automatic string now_text();
    return $sformatf("%0.3f us", $realtime / 1000.0);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= ERRORS_MAX)
      $display("BENCH FAIL at %s: %s", now_text(), text);
    if (errors == ERRORS_MAX) begin
      $display("BENCH FAIL: too many failures, stopping");
      $finish(0);
    end
  endfunction

  function automatic void note(string text);
    $display("[%s] %s", now_text(), text);
  endfunction

  // clocks

  longint reset_entry_cycle = 0;
  bit mark_driving = 1'b0;

  // In test mode every clock comes from core_clk: the ring, ADC and JTAG sides of the bench then work on core_clk
  // edges and hold their own clock pins low.
  bit bench_test_mode = 1'b0;
  wire jtag_clock = bench_test_mode ? core_clk : tck;
  real core_period = 7.405;
  real core_high = 3.702;
  real core_low = 3.703;
  longint station_cycle = 0;
  longint release_cycle = 0;
  bit chip_released = 1'b0;
  logic [3:0] res_data_before = 4'd0;
  logic res_frame_before = 1'b0;
  int res_clk_rises = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.405;
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      #(core_low - 0.2);
      core_tick();
      if (bench_test_mode)
        ring_tick();
      #0.2;
      core_clk = 1'b1;
      if (bench_test_mode) begin
        adc_edge();
        #0.5;
        ring_sync_in = ring_next_sync;
        ring_data_in = ring_next_data;
        drive_pins();
        #(core_high - 0.5);
      end else begin
        #(core_high);
      end
      core_clk = 1'b0;
    end
  end

  // Outputs are read 0.2 ns ahead of the edge, which gives the value a station sees at the edge.
  function automatic void core_tick();
    station_cycle++;
    res_data_before = res_data;
    res_frame_before = res_frame;
    if (bench_test_mode && rst_n && chip_released && station_cycle > release_cycle + 2 && res_clk_rises != 1)
      fail($sformatf("res_clk rose %0d times in one core_clk cycle in test mode", res_clk_rises));
    res_clk_rises = 0;
    if (!rst_n && chip_released && station_cycle > reset_entry_cycle + 2) begin
      if (res_frame !== 1'b0)
        fail("res_frame high while rst_n is low");
    end
  endfunction

  logic ring_next_sync = 1'b0;
  logic ring_next_data = 1'b0;
  bit ring_parked = 1'b0;

  initial begin
    forever begin
      if (bench_test_mode) begin
        ring_clk = 1'b0;
        ring_parked = 1'b1;
        wait (!bench_test_mode);
        ring_parked = 1'b0;
      end
      #19.8;
      ring_tick();
      #0.2;
      ring_clk = 1'b1;
      #5.0;
      ring_sync_in = ring_next_sync;
      ring_data_in = ring_next_data;
      #15.0;
      ring_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      if (bench_test_mode) begin
        tck = 1'b0;
        wait (!bench_test_mode);
      end
      #50.0;
      tck = 1'b1;
      #50.0;
      tck = 1'b0;
    end
  end

  // ADC samples

  // The ADC clock runs from power-up, as a station's does; programs stop it only around a capture release.
  bit adc_run = 1'b1;
  bit adc_parked = 1'b0;
  longint pin_index = 0;
  int adc_edges = 0;
  // edge after the capture release that takes sample 0: the third through the two-stage synchronizer, the first
  // in test mode, where the synchronizer is bypassed
  int adc_first_edge = 3;
  // a test-mode segment starts at the next rst_n release, with sample 0 at pin `adc_armed_base`
  bit adc_armed = 1'b0;
  longint adc_armed_base = 0;
  longint segment_samples = 0;
  real sample_zero_time = 0.0;
  real block_time [0:BLOCKS_MAX-1];

  function automatic logic [7:0] pin_sample(longint index);
    logic [63:0] word;
    if (index < 0 || index / 8 >= adc_words)
      return 8'h00;
    word = adc_word[index / 8];
    return word[8 * (index % 8) +: 8];
  endfunction

  function automatic void drive_pins();
    logic [7:0] sample;
    sample = pin_sample(pin_index);
    adc_i = sample[3:0];
    adc_q = sample[7:4];
  endfunction

  // Sample 0 of a segment is the one on the pins at the third edge after the capture release (the first in test
  // mode).
  function automatic void adc_edge();
    adc_edges++;
    if (adc_edges >= adc_first_edge) begin
      if (segment_samples == 0)
        sample_zero_time = $realtime;
      segment_samples++;
      if (segment_samples % 64 == 0 && segment_samples / 64 <= BLOCKS_MAX)
        block_time[segment_samples / 64 - 1] = $realtime;
    end
    pin_index++;
  endfunction

  initial begin
    forever begin
      if (!adc_run || bench_test_mode) begin
        adc_parked = 1'b1;
        adc_clk = 1'b0;
        wait (adc_run && !bench_test_mode);
        adc_parked = 1'b0;
      end
      #11.108;
      adc_clk = 1'b1;
      adc_edge();
      #3.0;
      drive_pins();
      #8.108;
      adc_clk = 1'b0;
    end
  end

  // station timing unit

  // time_mark may change only just after an edge that starts phase 0 of the station's schedule
  always @(time_mark) begin
    if ($realtime > 1.0 && (!mark_driving || station_cycle % 4 != 0))
      fail($sformatf("time_mark changed at station phase %0d", station_cycle % 4));
  end

  // register ring: station, other chips of the chain, and a monitor of the chip's own stage

  longint ring_edge = 0;
  int chain_length = 1;
  int dut_position = 0;
  longint ring_reset_edge = -100;

  // stage outputs after the last edge (bench stages only)
  logic stage_sync [0:CHAIN_MAX-1];
  logic stage_data [0:CHAIN_MAX-1];
  int stage_rx_bits [0:CHAIN_MAX-1];
  logic [47:0] stage_rx_frame [0:CHAIN_MAX-1];
  longint stage_rx_start [0:CHAIN_MAX-1];
  logic [47:0] stage_tx_frame [0:CHAIN_MAX-1][0:3];
  longint stage_tx_start [0:CHAIN_MAX-1][0:3];
  bit stage_tx_used [0:CHAIN_MAX-1][0:3];
  logic [31:0] stage_register [0:CHAIN_MAX-1][0:2047];
  bit stage_written [0:CHAIN_MAX-1][0:2047];

  // station transmitter queue
  logic [47:0] tx_frame [0:QUEUE_MAX-1];
  logic [47:0] tx_expect [0:QUEUE_MAX-1];
  logic [31:0] tx_mask [0:QUEUE_MAX-1];
  logic [7:0] tx_flags [0:QUEUE_MAX-1];
  int tx_head = 0;
  int tx_tail = 0;
  logic [47:0] tx_shift = 48'd0;
  int tx_bits_left = 0;
  logic station_sync = 1'b0;
  logic station_data = 1'b0;

  // responses the station waits for
  longint wait_arrive [0:QUEUE_MAX-1];
  logic [47:0] wait_frame [0:QUEUE_MAX-1];
  logic [31:0] wait_mask [0:QUEUE_MAX-1];
  logic [7:0] wait_flags [0:QUEUE_MAX-1];
  longint wait_samples [0:QUEUE_MAX-1];
  longint wait_cycles [0:QUEUE_MAX-1];
  int wait_head = 0;
  int wait_tail = 0;

  // station receiver
  int rx_bits = 0;
  logic [47:0] rx_frame = 48'd0;
  int rx_entry = -1;
  bit rx_reset_seen = 1'b0;

  // frames into and out of the chip's own stage
  longint dut_in_start [0:QUEUE_MAX-1];
  logic [47:0] dut_in_frame [0:QUEUE_MAX-1];
  bit dut_in_droppable [0:QUEUE_MAX-1];
  int dut_in_head = 0;
  int dut_in_tail = 0;
  int dut_rx_bits = 0;
  logic [47:0] dut_rx_frame = 48'd0;
  longint dut_rx_start = 0;
  int dut_tx_bits = 0;
  logic [47:0] dut_tx_frame = 48'd0;
  longint dut_tx_start = 0;
  logic [47:0] dut_tx_source = 48'd0;
  bit dut_tx_matched = 1'b0;
  int frames_checked = 0;

  initial begin
    for (int stage = 0; stage < CHAIN_MAX; stage++) begin
      stage_sync[stage] = 1'b0;
      stage_data[stage] = 1'b0;
      stage_rx_bits[stage] = 0;
      stage_rx_frame[stage] = 48'd0;
      stage_rx_start[stage] = 0;
      for (int slot = 0; slot < 4; slot++) begin
        stage_tx_used[stage][slot] = 1'b0;
        stage_tx_frame[stage][slot] = 48'd0;
        stage_tx_start[stage][slot] = 0;
      end
      for (int address = 0; address < 2048; address++) begin
        stage_register[stage][address] = 32'd0;
        stage_written[stage][address] = 1'b0;
      end
    end
  end

  function automatic int queue_next(int index);
    return (index + 1) % QUEUE_MAX;
  endfunction

  // A chip of the chain other than ours: reads give a value made from the chip and the address
  function automatic logic [31:0] stage_read(int stage, int address);
    if (stage_written[stage][address])
      return stage_register[stage][address];
    return {8'hC0 + 8'(stage), 13'd0, 11'(address)};
  endfunction

  function automatic logic [47:0] stage_execute(int stage, logic [47:0] frame);
    logic [47:0] response;
    int address;
    response = frame;
    if (frame[47])
      return response;
    if (frame[46:44] != 3'd0) begin
      response[46:44] = frame[46:44] - 3'd1;
      return response;
    end
    address = int'(frame[42:32]);
    response[47] = 1'b1;
    if (frame[43]) begin
      stage_register[stage][address] = frame[31:0];
      stage_written[stage][address] = 1'b1;
    end else begin
      response[31:0] = stage_read(stage, address);
    end
    return response;
  endfunction

  function automatic void bench_stage(int stage, logic in_sync, logic in_data);
    int slot;
    if (stage_rx_bits[stage] > 0) begin
      stage_rx_frame[stage] = {stage_rx_frame[stage][46:0], in_data};
      stage_rx_bits[stage]++;
    end else if (in_sync) begin
      stage_rx_frame[stage] = {47'd0, in_data};
      stage_rx_bits[stage] = 1;
      stage_rx_start[stage] = ring_edge;
    end
    if (stage_rx_bits[stage] == 48) begin
      stage_rx_bits[stage] = 0;
      slot = -1;
      for (int candidate = 0; candidate < 4; candidate++)
        if (!stage_tx_used[stage][candidate] && slot < 0)
          slot = candidate;
      if (slot < 0) begin
        fail($sformatf("ring stage %0d of the bench overflowed", stage));
      end else begin
        stage_tx_used[stage][slot] = 1'b1;
        stage_tx_frame[stage][slot] = stage_execute(stage, stage_rx_frame[stage]);
        stage_tx_start[stage][slot] = stage_rx_start[stage] + 96;
      end
    end
  endfunction

  function automatic void bench_stage_output(int stage, output logic out_sync, output logic out_data);
    longint offset;
    out_sync = 1'b0;
    out_data = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      if (stage_tx_used[stage][slot]) begin
        offset = ring_edge - stage_tx_start[stage][slot];
        if (offset >= 0 && offset < 48) begin
          out_sync = (offset == 0);
          out_data = stage_tx_frame[stage][slot][47 - int'(offset)];
          if (offset == 47)
            stage_tx_used[stage][slot] = 1'b0;
        end
      end
    end
  endfunction

  function automatic void station_receive(logic in_sync, logic in_data);
    logic [47:0] expected;
    logic [31:0] mask;
    logic [47:0] difference;
    longint low;
    longint high;
    if (!rst_n)
      rx_reset_seen = 1'b1;

    // expected arrival at this edge
    if (wait_head != wait_tail && wait_arrive[wait_head] < ring_edge) begin
      fail($sformatf("station lost track of response %0d", wait_head));
      wait_head = queue_next(wait_head);
    end
    if (in_sync && rx_bits > 0)
      fail("ring_sync high inside a frame at the station");
    if (in_sync) begin
      rx_entry = -1;
      if (wait_head != wait_tail && wait_arrive[wait_head] == ring_edge) begin
        if (wait_flags[wait_head][1])
          fail($sformatf("a frame came back for a command sent while the ring was in reset (%012h)",
                         wait_frame[wait_head]));
        else
          rx_entry = wait_head;
        wait_head = queue_next(wait_head);
      end else if (ring_edge > ring_reset_edge + 200) begin
        fail("a frame reached the station that nobody sent");
      end
    end else if (wait_head != wait_tail && wait_arrive[wait_head] == ring_edge) begin
      if (!wait_flags[wait_head][0] && !wait_flags[wait_head][1])
        fail($sformatf("no response to %012h at the station (expected at ring edge %0d)", wait_frame[wait_head],
                       wait_arrive[wait_head]));
      wait_head = queue_next(wait_head);
    end

    // frame assembly
    if (rx_bits > 0) begin
      rx_frame = {rx_frame[46:0], in_data};
      rx_bits++;
    end else if (in_sync) begin
      rx_frame = {47'd0, in_data};
      rx_bits = 1;
      rx_reset_seen = !rst_n;
    end else if (in_data && rst_n && chip_released) begin
      fail("ring data high between frames at the station");
    end
    if (rx_bits == 48) begin
      rx_bits = 0;
      if (rx_entry >= 0 && !rx_reset_seen) begin
        expected = wait_frame[rx_entry];
        mask = wait_mask[rx_entry];
        difference = (rx_frame ^ expected) & {16'hFFFF, mask};
        if (difference != 48'd0)
          fail($sformatf("ring response %012h, expected %012h (data mask %08h)", rx_frame, expected, mask));
        if (wait_flags[rx_entry][3:2] == 2'd1) begin
          low = wait_samples[rx_entry] - 8;
          high = segment_samples;
          if (longint'(rx_frame[31:0]) < low || longint'(rx_frame[31:0]) > high)
            fail($sformatf("SAMPLE_COUNT read %0d, outside %0d to %0d", rx_frame[31:0], low, high));
        end
        if (wait_flags[rx_entry][3:2] == 2'd2) begin
          low = wait_cycles[rx_entry] - 8;
          high = station_cycle - release_cycle + 8;
          if (longint'(rx_frame[31:0]) < low || longint'(rx_frame[31:0]) > high)
            fail($sformatf("CORE_CYCLE read %0d, outside %0d to %0d", rx_frame[31:0], low, high));
        end
        frames_checked++;
      end
      rx_reset_seen = 1'b0;
    end
  endfunction

  function automatic void station_transmit();
    if (tx_bits_left > 0) begin
      station_sync = 1'b0;
      station_data = tx_shift[tx_bits_left - 1];
      tx_bits_left--;
    end else if (tx_head != tx_tail) begin
      tx_shift = tx_frame[tx_head];
      station_sync = 1'b1;
      station_data = tx_shift[47];
      tx_bits_left = 47;
      if (queue_next(wait_tail) == wait_head) begin
        fail("station response queue overflowed");
      end else begin
        wait_arrive[wait_tail] = ring_edge + 1 + 97 * chain_length;
        wait_frame[wait_tail] = tx_expect[tx_head];
        wait_mask[wait_tail] = tx_mask[tx_head];
        wait_flags[wait_tail] = tx_flags[tx_head];
        wait_samples[wait_tail] = segment_samples;
        wait_cycles[wait_tail] = station_cycle - release_cycle;
        wait_tail = queue_next(wait_tail);
      end
      tx_head = queue_next(tx_head);
    end else begin
      station_sync = 1'b0;
      station_data = 1'b0;
    end
  endfunction

  function automatic logic [47:0] forwarded(logic [47:0] frame);
    logic [47:0] result;
    result = frame;
    if (!frame[47] && frame[46:44] != 3'd0)
      result[46:44] = frame[46:44] - 3'd1;
    return result;
  endfunction

  // Our stage: fixed latency, hop count, and the response rules
  function automatic void monitor_dut(logic in_sync, logic in_data, logic out_sync, logic out_data);
    logic [47:0] source;
    logic [47:0] result;
    if (!rst_n) begin
      for (int index = dut_in_head; index != dut_in_tail; index = queue_next(index))
        dut_in_droppable[index] = 1'b1;
      dut_rx_bits = 0;
      dut_tx_bits = 0;
      if (out_sync === 1'b1 && ring_edge > ring_reset_edge + 2 && chip_released)
        fail("ring_sync_out high while the ring stage is in reset");
      return;
    end

    // incoming frames
    if (dut_rx_bits > 0) begin
      dut_rx_frame = {dut_rx_frame[46:0], in_data};
      dut_rx_bits++;
    end else if (in_sync) begin
      dut_rx_frame = {47'd0, in_data};
      dut_rx_bits = 1;
      dut_rx_start = ring_edge;
    end
    if (dut_rx_bits == 48) begin
      dut_rx_bits = 0;
      if (queue_next(dut_in_tail) == dut_in_head) begin
        fail("ring monitor queue overflowed");
      end else begin
        dut_in_start[dut_in_tail] = dut_rx_start;
        dut_in_frame[dut_in_tail] = dut_rx_frame;
        dut_in_droppable[dut_in_tail] = (dut_rx_start <= ring_reset_edge + (bench_test_mode ? 0 : 8));
        dut_in_tail = queue_next(dut_in_tail);
      end
    end

    // frames that should have left by now
    while (dut_in_head != dut_in_tail && dut_in_start[dut_in_head] + 97 < ring_edge &&
           !(dut_tx_bits > 0 && dut_tx_matched && dut_tx_start - 97 == dut_in_start[dut_in_head])) begin
      if (!dut_in_droppable[dut_in_head])
        fail($sformatf("the chip did not pass on frame %012h", dut_in_frame[dut_in_head]));
      dut_in_head = queue_next(dut_in_head);
    end

    // outgoing frames
    if (dut_tx_bits > 0) begin
      if (out_sync)
        fail("ring_sync_out high inside a frame");
      dut_tx_frame = {dut_tx_frame[46:0], out_data};
      dut_tx_bits++;
    end else if (out_sync) begin
      dut_tx_frame = {47'd0, out_data};
      dut_tx_bits = 1;
      dut_tx_start = ring_edge;
      dut_tx_matched = 1'b0;
      while (dut_in_head != dut_in_tail && dut_in_start[dut_in_head] + 97 < ring_edge) begin
        if (!dut_in_droppable[dut_in_head])
          fail($sformatf("the chip did not pass on frame %012h", dut_in_frame[dut_in_head]));
        dut_in_head = queue_next(dut_in_head);
      end
      if (dut_in_head != dut_in_tail && dut_in_start[dut_in_head] + 97 == ring_edge) begin
        dut_tx_source = dut_in_frame[dut_in_head];
        dut_tx_matched = 1'b1;
        dut_in_head = queue_next(dut_in_head);
      end else begin
        fail($sformatf("ring_sync_out rose at ring edge %0d, 96 cycles after no incoming frame", ring_edge));
      end
    end else if (out_data === 1'b1 && chip_released && ring_edge > ring_reset_edge + 2) begin
      fail("ring_data_out high between frames");
    end
    if (dut_tx_bits == 48) begin
      dut_tx_bits = 0;
      if (dut_tx_matched) begin
        source = dut_tx_source;
        result = dut_tx_frame;
        if (source[47] || source[46:44] != 3'd0) begin
          if (result != forwarded(source))
            fail($sformatf("the chip forwarded %012h as %012h", source, result));
        end else begin
          if (!result[47] || result[46:32] != source[46:32])
            fail($sformatf("the chip answered %012h with header %04h", source, result[47:32]));
          else if (source[43] && result[31:0] != source[31:0])
            fail($sformatf("the chip answered write %012h with data %08h", source, result[31:0]));
        end
      end
    end
  endfunction

  function automatic void ring_tick();
    logic stage_in_sync [0:CHAIN_MAX-1];
    logic stage_in_data [0:CHAIN_MAX-1];
    logic new_sync [0:CHAIN_MAX-1];
    logic new_data [0:CHAIN_MAX-1];
    logic last_sync;
    logic last_data;
    ring_edge++;
    if (!rst_n)
      ring_reset_edge = ring_edge;

    // what each stage samples at this edge
    for (int stage = 0; stage < chain_length; stage++) begin
      if (stage == 0) begin
        stage_in_sync[stage] = station_sync;
        stage_in_data[stage] = station_data;
      end else if (stage - 1 == dut_position) begin
        stage_in_sync[stage] = ring_sync_out;
        stage_in_data[stage] = ring_data_out;
      end else begin
        stage_in_sync[stage] = stage_sync[stage - 1];
        stage_in_data[stage] = stage_data[stage - 1];
      end
    end
    if (chain_length - 1 == dut_position) begin
      last_sync = ring_sync_out;
      last_data = ring_data_out;
    end else begin
      last_sync = stage_sync[chain_length - 1];
      last_data = stage_data[chain_length - 1];
    end

    monitor_dut(ring_sync_in, ring_data_in, ring_sync_out, ring_data_out);
    for (int stage = 0; stage < chain_length; stage++) begin
      new_sync[stage] = 1'b0;
      new_data[stage] = 1'b0;
      if (stage != dut_position) begin
        bench_stage(stage, stage_in_sync[stage], stage_in_data[stage]);
        bench_stage_output(stage, new_sync[stage], new_data[stage]);
      end
    end
    station_receive(last_sync === 1'b1, last_data === 1'b1);
    station_transmit();

    for (int stage = 0; stage < chain_length; stage++) begin
      stage_sync[stage] = new_sync[stage];
      stage_data[stage] = new_data[stage];
    end
    if (dut_position == 0) begin
      ring_next_sync = station_sync;
      ring_next_data = station_data;
    end else begin
      ring_next_sync = stage_sync[dut_position - 1];
      ring_next_data = stage_data[dut_position - 1];
    end
  endfunction

  // result records

  logic [3:0] record_nibble [0:NIBBLES_MAX-1];
  int record_length = 0;
  bit cut_allowed = 1'b0;
  int records_cut = 0;
  int epoch_records = 0;
  int mark_records = 0;
  int status_records = 0;
  longint res_phase = -1;
  longint res_phase_run = -1;
  longint res_phase_first = -1;

  // epoch expectations
  bit epoch_received [0:EPOCH_MAX-1];
  int next_seq [0:15];
  int group_choice [0:255];
  longint blocks_received [0:15];
  longint last_end_block [0:15];
  bit deadlines_on = 1'b0;

  // time marks in flight: program id, launch and sample count at the launch
  int mark_id_queue [0:63];
  longint mark_launch_queue [0:63];
  longint mark_samples_queue [0:63];
  int mark_head = 0;
  int mark_tail = 0;
  longint mark_cycle_phase = -1;

  // expected status records
  logic [31:0] status_value [0:31];
  logic [31:0] status_mask [0:31];
  bit status_optional [0:31];
  longint status_samples [0:31];
  int status_head = 0;
  int status_tail = 0;

  initial begin
    for (int index = 0; index < EPOCH_MAX; index++)
      epoch_received[index] = 1'b0;
    for (int channel = 0; channel < 16; channel++) begin
      next_seq[channel] = 0;
      blocks_received[channel] = 0;
      last_end_block[channel] = -1;
    end
    for (int group = 0; group < 256; group++)
      group_choice[group] = -1;
  end

  // In test mode res_clk is core_clk, and a record nibble still changes once every four core cycles: all changes
  // must fall on one phase of the cycle count, and each nibble is taken two cycles after that phase.
  longint test_change_phase = -1;
  logic [3:0] test_last_data = 4'd0;
  logic test_last_frame = 1'b0;

  function automatic void test_mode_port();
    longint phase;
    phase = (station_cycle - release_cycle) % 4;
    if (res_data_before !== test_last_data || res_frame_before !== test_last_frame) begin
      if (test_change_phase < 0) begin
        test_change_phase = phase;
        note($sformatf("test mode: result nibbles change %0d cycles after the release, modulo 4", phase));
      end else if (phase != test_change_phase) begin
        fail($sformatf("test mode: result port changed %0d cycles after the release modulo 4, before %0d", phase,
                       test_change_phase));
      end
    end
    test_last_data = res_data_before;
    test_last_frame = res_frame_before;
    if (test_change_phase >= 0 && phase == (test_change_phase + 2) % 4)
      take_nibble(res_data_before, res_frame_before);
  endfunction

  always @(posedge res_clk) begin
    res_clk_rises++;
    if (chip_released && rst_n && bench_test_mode) begin
      test_mode_port();
    end else if (chip_released && rst_n) begin
      res_phase = (station_cycle - release_cycle) % 4;
      if (res_phase_run < 0) begin
        res_phase_run = res_phase;
        note($sformatf("res_clk rises %0d cycles after the release, modulo 4", res_phase));
        if (res_phase_first < 0)
          res_phase_first = res_phase;
        else if (res_phase != res_phase_first)
          fail($sformatf("res_clk phase %0d after this release, %0d after the first", res_phase, res_phase_first));
      end else if (res_phase != res_phase_run) begin
        fail($sformatf("res_clk rose %0d cycles after the release modulo 4, before it was %0d", res_phase,
                       res_phase_run));
      end
      take_nibble(res_data_before, res_frame_before);
    end
  end

  always @(negedge rst_n) begin
    reset_entry_cycle = station_cycle;
    while (chip_released && mark_head != mark_tail) begin
      fail($sformatf("mark %0d gave no record before rst_n", mark_id_queue[mark_head]));
      mark_head = (mark_head + 1) % 64;
    end
    while (chip_released && status_head != status_tail) begin
      if (!status_optional[status_head])
        fail("a status record asked for before rst_n never came");
      status_head = (status_head + 1) % 32;
    end
    if (record_length > 0) begin
      records_cut++;
      note($sformatf("record of %0d nibbles cut by rst_n", record_length));
      record_length = 0;
    end
  end

  function automatic void take_nibble(logic [3:0] data, logic frame);
    if (frame === 1'b1) begin
      if (record_length < NIBBLES_MAX)
        record_nibble[record_length] = data;
      record_length++;
    end else begin
      if (data !== 4'd0)
        fail($sformatf("res_data is %h between records", data));
      if (record_length > 0) begin
        finish_record();
        record_length = 0;
      end
    end
  endfunction

  function automatic logic [RECORD_BITS-1:0] record_vector();
    logic [RECORD_BITS-1:0] vector;
    vector = '0;
    for (int index = 0; index < record_length && index < RECORD_BITS / 4; index++)
      vector = {vector[RECORD_BITS-5:0], record_nibble[index]};
    return vector;
  endfunction

  function automatic logic [127:0] record_field(int first, int count);
    logic [127:0] value;
    value = 128'd0;
    for (int index = first; index < first + count; index++)
      value = {value[123:0], record_nibble[index]};
    return value;
  endfunction

  function automatic int epoch_length();
    return 24 + 12 * (num_taps + 1);
  endfunction

  function automatic void finish_record();
    logic [15:0] header;
    logic [15:0] mask;
    int expected_length;
    header = 16'(record_field(0, 4));
    expected_length = 0;
    if (record_length >= 4) begin
      case (header[15:12])
        4'h1: expected_length = epoch_length();
        4'h2: begin
          if (record_length >= 32) begin
            mask = 16'(record_field(28, 4));
            expected_length = 32 + 20 * $countones(mask);
          end
        end
        4'h3: expected_length = 28;
        default: expected_length = 0;
      endcase
    end
    if (record_length != expected_length) begin
      if (cut_allowed || !rst_n) begin
        records_cut++;
        note($sformatf("record with header %04h cut after %0d nibbles", header, record_length));
      end else begin
        fail($sformatf("record with header %04h has %0d nibbles, expected %0d", header, record_length,
                       expected_length));
      end
      return;
    end
    case (header[15:12])
      4'h1: check_epoch_record();
      4'h2: check_mark_record();
      4'h3: check_status_record();
      default: ;
    endcase
  endfunction

  // meta fields of an expected epoch record
  function automatic bit meta_optional(int index);
    return epoch_meta[index][120];
  endfunction

  function automatic int meta_channel(int index);
    return int'(epoch_meta[index][119:112]);
  endfunction

  function automatic int meta_seq(int index);
    return int'(epoch_meta[index][111:96]);
  endfunction

  function automatic int meta_group(int index);
    return int'(epoch_meta[index][95:88]);
  endfunction

  function automatic int meta_variant(int index);
    return int'(epoch_meta[index][87:80]);
  endfunction

  function automatic int meta_stage(int index);
    return int'(epoch_meta[index][79:64]);
  endfunction

  function automatic bit variant_allowed(int group, int variant);
    return group == 0 || group_choice[group] < 0 || group_choice[group] == variant;
  endfunction

  // an entry that belongs to the world in which the matched entry lies
  function automatic bit same_world(int index, int group, int variant);
    if (meta_group(index) == 0)
      return 1'b1;
    if (group == 0)
      return variant_allowed(meta_group(index), meta_variant(index));
    return meta_group(index) == group && meta_variant(index) == variant;
  endfunction

  function automatic void describe_epoch(logic [RECORD_BITS-1:0] expected);
    int length;
    logic [63:0] got_value;
    logic [63:0] expected_value;
    int shown;
    length = epoch_length();
    shown = 0;
    for (int field = 0; field < 5 + 2 * (num_taps + 1); field++) begin
      int first;
      int count;
      string name;
      if (field < 5) begin
        first = (field == 0) ? 0 : (field == 1) ? 4 : (field == 2) ? 8 : (field == 3) ? 12 : 20;
        count = (field == 3) ? 8 : 4;
        name = (field == 0) ? "header" : (field == 1) ? "epoch" : (field == 2) ? "blocks" :
               (field == 3) ? "phase" : "flags";
      end else begin
        first = 24 + 6 * (field - 5);
        count = 6;
        name = $sformatf("tap %0d %s", (field - 5) / 2, ((field - 5) % 2 == 0) ? "I" : "Q");
      end
      got_value = 64'(record_field(first, count));
      expected_value = 64'd0;
      for (int index = first; index < first + count; index++)
        expected_value = {expected_value[59:0], expected[4 * (length - 1 - index) +: 4]};
      if (got_value != expected_value && shown < 8) begin
        $display("    %-10s got %0h expected %0h", name, got_value, expected_value);
        shown++;
      end
    end
  endfunction

  function automatic void check_epoch_record();
    logic [RECORD_BITS-1:0] got;
    int channel;
    int found;
    int found_seq;
    int first_candidate;
    int match_group;
    int match_variant;
    bit several;
    logic [15:0] blocks;
    longint deadline;
    got = record_vector();
    channel = int'(record_nibble[1]);
    epoch_records++;
    if (16'(record_field(0, 4)) != {4'h1, 4'(channel), 8'(num_taps + 1)})
      fail($sformatf("epoch record header %04h", record_field(0, 4)));

    // earliest matching entry of this channel, skipping only optional ones
    found = -1;
    found_seq = 0;
    first_candidate = -1;
    several = 1'b0;
    match_group = 0;
    match_variant = 0;
    for (int index = 0; index < epoch_entries; index++) begin
      if (meta_channel(index) != channel || meta_seq(index) < next_seq[channel])
        continue;
      if (!variant_allowed(meta_group(index), meta_variant(index)))
        continue;
      if (first_candidate < 0 && meta_seq(index) == next_seq[channel])
        first_candidate = index;
      if (epoch_expected[index] != got)
        continue;
      if (!skippable(channel, next_seq[channel], meta_seq(index), meta_group(index), meta_variant(index)))
        continue;
      if (found < 0 || meta_seq(index) < found_seq) begin
        found = index;
        found_seq = meta_seq(index);
        match_group = meta_group(index);
        match_variant = meta_variant(index);
        several = 1'b0;
      end else if (meta_seq(index) == found_seq && meta_group(index) != 0 &&
                   (match_group != meta_group(index) || match_variant != meta_variant(index))) begin
        several = 1'b1;
      end
    end

    if (found < 0) begin
      fail($sformatf("epoch record %0d of channel %0d does not match", next_seq[channel], channel));
      if (first_candidate >= 0)
        describe_epoch(epoch_expected[first_candidate]);
      else
        $display("    no record of channel %0d was expected here", channel);
      next_seq[channel]++;
      return;
    end

    if (match_group != 0 && !several && group_choice[match_group] < 0) begin
      group_choice[match_group] = match_variant;
      note($sformatf("variant %0d of group %0d chosen by channel %0d", match_variant, match_group, channel));
    end
    epoch_received[found] = 1'b1;
    next_seq[channel] = found_seq + 1;
    blocks = 16'(record_field(8, 4));
    blocks_received[channel] += longint'(blocks);
    last_end_block[channel] = longint'(epoch_meta[found][63:32]);
    deadline = longint'(epoch_meta[found][31:0]);
    if (deadlines_on && deadline > 0 && segment_samples > deadline)
      fail($sformatf("epoch record %0d of channel %0d sent at sample %0d, after its bank was reused at %0d",
                     found_seq, channel, segment_samples, deadline));
  endfunction

  function automatic bit skippable(int channel, int first_seq, int last_seq, int group, int variant);
    for (int index = 0; index < epoch_entries; index++) begin
      if (meta_channel(index) != channel || meta_seq(index) < first_seq || meta_seq(index) >= last_seq)
        continue;
      if (!same_world(index, group, variant))
        continue;
      if (!meta_optional(index))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // time-mark records: the reference is the first block that starts after the mark, give or take a block
  function automatic void check_mark_record();
    logic [7:0] number;
    logic [31:0] cycle;
    logic [31:0] sample;
    logic [31:0] reference;
    logic [15:0] mask;
    int id;
    longint launch;
    longint launch_samples;
    longint first_block;
    longint block;
    longint delta;
    int candidate;
    int matched;
    int position;
    logic [15:0] required;
    logic [15:0] optional;
    logic [79:0] got_channel;
    logic [79:0] expected_channel;
    mark_records++;
    number = 8'(record_field(2, 2));
    cycle = 32'(record_field(4, 8));
    sample = 32'(record_field(12, 8));
    reference = 32'(record_field(20, 8));
    mask = 16'(record_field(28, 4));
    if (record_nibble[1] != 4'd0)
      fail($sformatf("time-mark record header %04h", record_field(0, 4)));
    if (mark_head == mark_tail) begin
      fail($sformatf("time-mark record %0d with no mark outstanding", number));
      return;
    end

    // the record belongs to the oldest mark that its sample field fits; older marks gave none
    while (mark_head != mark_tail && (mark_head + 1) % 64 != mark_tail &&
           longint'(sample) > mark_samples_queue[mark_head] + 3) begin
      fail($sformatf("mark %0d (launched at sample %0d) gave no record", mark_id_queue[mark_head],
                     mark_samples_queue[mark_head]));
      mark_head = (mark_head + 1) % 64;
    end
    id = mark_id_queue[mark_head];
    launch = mark_launch_queue[mark_head];
    launch_samples = mark_samples_queue[mark_head];
    mark_head = (mark_head + 1) % 64;

    // core cycle at the mark: every chip samples on the same phase of its own count
    delta = longint'(cycle) - launch;
    if (delta < -1 || delta > 6)
      fail($sformatf("mark %0d: cycle field %0d, launched at cycle %0d of the chip", id, cycle, launch));
    if (mark_cycle_phase < 0) begin
      mark_cycle_phase = longint'(cycle) % 4;
      note($sformatf("marks are taken at core cycle %0d modulo 4", mark_cycle_phase));
    end else if (longint'(cycle) % 4 != mark_cycle_phase) begin
      fail($sformatf("mark %0d taken at core cycle %0d, %0d modulo 4, before %0d", id, cycle, cycle % 4,
                     mark_cycle_phase));
    end

    // synchronized sample count lags the pins by two to four samples
    if (longint'(sample) < launch_samples - 6 || longint'(sample) > launch_samples + 3)
      fail($sformatf("mark %0d: sample field %0d, %0d samples were captured at the launch", id, sample,
                     launch_samples));

    // reference block: not one that had surely started, and at most one block late
    block = longint'(reference) / 64 - 1;
    first_block = (launch_samples >= 20) ? (launch_samples - 20) / 64 : 0;
    if (longint'(reference) % 64 != 0 || block < first_block || block > first_block + 1 ||
        (block == first_block + 1 && 64 * (first_block + 1) > launch_samples + 2))
      fail($sformatf("mark %0d: reference %0d, marks at sample %0d take block %0d or the next", id, reference,
                     launch_samples, first_block));

    candidate = -1;
    matched = -1;
    for (int index = 0; index < mark_entries; index++) begin
      if (int'(mark_meta[index][127:112]) != id || mark_meta[index][79:48] != reference)
        continue;
      if (!variant_allowed(int'(mark_meta[index][111:104]), int'(mark_meta[index][103:96])))
        continue;
      if (candidate < 0)
        candidate = index;
      if (matched < 0 && mark_matches(index, number, mask))
        matched = index;
    end
    if (candidate < 0) begin
      fail($sformatf("mark %0d: no expected state for reference %0d", id, reference));
      return;
    end
    if (matched >= 0) begin
      if (int'(mark_meta[matched][111:104]) != 0 && group_choice[int'(mark_meta[matched][111:104])] < 0)
        note($sformatf("mark %0d fits variant %0d of group %0d", id, mark_meta[matched][103:96],
                       mark_meta[matched][111:104]));
      return;
    end

    // nothing fits: show the differences against the first candidate
    if (number != mark_meta[candidate][95:88])
      fail($sformatf("mark %0d: mark number %0d, expected %0d", id, number, mark_meta[candidate][95:88]));
    required = mark_meta[candidate][47:32];
    optional = mark_meta[candidate][31:16];
    if ((mask & ~optional) != (required & ~optional) || (mask & ~required) != 16'd0)
      fail($sformatf("mark %0d: mask %04h, expected %04h (optional %04h)", id, mask, required, optional));
    position = 32;
    for (int channel = 0; channel < 16; channel++) begin
      if (!mask[channel])
        continue;
      got_channel = 80'(record_field(position, 20));
      expected_channel = mark_state[candidate][80 * channel +: 80];
      if (got_channel != expected_channel)
        fail($sformatf("mark %0d channel %0d: phase %08h code %08h epoch %04h, expected %08h %08h %04h", id,
                       channel, got_channel[79:48], got_channel[47:16], got_channel[15:0],
                       expected_channel[79:48], expected_channel[47:16], expected_channel[15:0]));
      position += 20;
    end
  endfunction

  function automatic bit mark_matches(int index, logic [7:0] number, logic [15:0] mask);
    logic [15:0] required;
    logic [15:0] optional;
    int position;
    if (number != mark_meta[index][95:88])
      return 1'b0;
    required = mark_meta[index][47:32];
    optional = mark_meta[index][31:16];
    if ((mask & ~optional) != (required & ~optional) || (mask & ~required) != 16'd0)
      return 1'b0;
    position = 32;
    for (int channel = 0; channel < 16; channel++) begin
      if (!mask[channel])
        continue;
      if (80'(record_field(position, 20)) != mark_state[index][80 * channel +: 80])
        return 1'b0;
      position += 20;
    end
    return 1'b1;
  endfunction

  function automatic void check_status_record();
    logic [31:0] status;
    logic [31:0] sample;
    logic [31:0] block;
    status_records++;
    status = 32'(record_field(4, 8));
    sample = 32'(record_field(12, 8));
    block = 32'(record_field(20, 8));
    if (record_field(0, 4) != 128'h3000)
      fail($sformatf("status record header %04h", record_field(0, 4)));
    while (status_head != status_tail && status_optional[status_head] &&
           ((status ^ status_value[status_head]) & status_mask[status_head]) != 32'd0)
      status_head = (status_head + 1) % 32;
    if (status_head == status_tail) begin
      fail($sformatf("status record %08h that nobody asked for", status));
      return;
    end
    if (((status ^ status_value[status_head]) & status_mask[status_head]) != 32'd0)
      fail($sformatf("status record %08h, expected %08h under mask %08h", status, status_value[status_head],
                     status_mask[status_head]));
    if (longint'(sample) < status_samples[status_head] - 8 || longint'(sample) > segment_samples + 2)
      fail($sformatf("status record sample %0d, outside %0d to %0d", sample, status_samples[status_head] - 8,
                     segment_samples + 2));
    if (block % 64 != 0 || block > sample)
      fail($sformatf("status record block %0d against sample %0d", block, sample));
    status_head = (status_head + 1) % 32;
  endfunction

  // JTAG

  logic [3:0] tap_state = TAP_RESET;
  bit tdo_checked = 1'b0;

  function automatic logic [3:0] tap_next(logic [3:0] state, logic mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // tdo is 0 whenever the TAP is not shifting
  always @(posedge jtag_clock) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      if (tdo_checked && rst_n && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo is %b outside a shift (TAP state %0d)", tdo, tap_state));
      tap_state <= tap_next(tap_state, tms);
    end
  end

  task automatic jtag_step(logic mode, logic data, output logic out);
    @(negedge jtag_clock);
    #(bench_test_mode ? 1.0 : 10.0);
    tms = mode;
    tdi = data;
    @(posedge jtag_clock);
    out = tdo;
    #(bench_test_mode ? 0.5 : 1.0);
  endtask

  task automatic jtag_to_idle();
    logic unused;
    if (tap_state == TAP_RESET)
      jtag_step(1'b0, 1'b0, unused);
    if (tap_state != TAP_IDLE)
      fail($sformatf("JTAG program expected Run-Test/Idle, TAP is in state %0d", tap_state));
  endtask

  task automatic jtag_shift(int length, logic [31:0] data_in, output logic [31:0] data_out, input bit exit_shift);
    logic out;
    data_out = 32'd0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      jtag_step(exit_shift && bit_index == length - 1, data_in[bit_index], out);
      data_out[bit_index] = out;
    end
  endtask

  task automatic jtag_instruction(logic [3:0] code);
    logic unused;
    logic [31:0] ignored;
    jtag_to_idle();
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_shift(4, {28'd0, code}, ignored, 1'b1);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
  endtask

  task automatic jtag_data(int length, logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    jtag_to_idle();
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_shift(length, data_in, data_out, 1'b1);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
  endtask

  // program

  function automatic bit records_complete(int stage, bit report);
    bit complete;
    bit any_world;
    int variants;
    complete = 1'b1;
    for (int index = 0; index < epoch_entries; index++) begin
      if (epoch_received[index] || meta_optional(index) || meta_stage(index) > stage)
        continue;
      if (meta_seq(index) < next_seq[meta_channel(index)])
        continue;
      if (meta_group(index) != 0 && group_choice[meta_group(index)] < 0)
        continue;
      if (!variant_allowed(meta_group(index), meta_variant(index)))
        continue;
      complete = 1'b0;
      if (report)
        $display("    missing epoch record %0d of channel %0d (stage %0d)", meta_seq(index), meta_channel(index),
                 meta_stage(index));
    end

    // a group nobody chose: some variant must be complete
    for (int group = 1; group <= group_last; group++) begin
      if (group_choice[group] >= 0)
        continue;
      variants = 0;
      any_world = 1'b0;
      for (int variant = 0; variant < group_variants[group]; variant++) begin
        bit present;
        bit world_complete;
        present = 1'b0;
        world_complete = 1'b1;
        for (int index = 0; index < epoch_entries; index++) begin
          if (meta_group(index) != group || meta_variant(index) != variant)
            continue;
          present = 1'b1;
          if (!epoch_received[index] && !meta_optional(index) && meta_stage(index) <= stage &&
              meta_seq(index) >= next_seq[meta_channel(index)])
            world_complete = 1'b0;
        end
        if (present) begin
          variants++;
          any_world |= world_complete;
        end
      end
      if (variants > 0 && !any_world) begin
        complete = 1'b0;
        if (report)
          $display("    no variant of group %0d has all its records", group);
      end
    end
    if (mark_head != mark_tail) begin
      complete = 1'b0;
      if (report)
        $display("    %0d time-mark records outstanding", (mark_tail - mark_head + 64) % 64);
    end
    for (int index = status_head; index != status_tail; index = (index + 1) % 32) begin
      if (!status_optional[index]) begin
        complete = 1'b0;
        if (report)
          $display("    status record outstanding");
      end
    end
    return complete;
  endfunction

  task automatic wait_records(int stage, longint timeout_us);
    real limit;
    limit = $realtime + 1000.0 * real'(timeout_us);
    while (!records_complete(stage, 1'b0) && $realtime < limit)
      #5000.0;
    if (!records_complete(stage, 1'b0)) begin
      fail($sformatf("records of stage %0d still missing after %0d us", stage, timeout_us));
      void'(records_complete(stage, 1'b1));
    end
  endtask

  // one cycle of the ring stage's clock: ring_clk, or core_clk in test mode
  task automatic ring_cycle();
    if (bench_test_mode)
      @(posedge core_clk);
    else
      @(posedge ring_clk);
  endtask

  task automatic wait_ring();
    real limit;
    // every queued frame takes 48 ring cycles, and its answer comes back after the chain's latency
    limit = $realtime + 1920.0 * real'(QUEUE_MAX) + 100000.0;
    while ((tx_head != tx_tail || tx_bits_left > 0 || wait_head != wait_tail) && $realtime < limit)
      ring_cycle();
    if (tx_head != tx_tail || wait_head != wait_tail)
      fail($sformatf("ring responses still missing (%0d to send, %0d awaited, next due at ring edge %0d, now %0d)",
                     (tx_tail - tx_head + QUEUE_MAX) % QUEUE_MAX, (wait_tail - wait_head + QUEUE_MAX) % QUEUE_MAX,
                     wait_arrive[wait_head], ring_edge));
  endtask

  task automatic print_figure();
    real total;
    real elapsed;
    longint end_block;
    total = 0.0;
    for (int channel = 0; channel < 16; channel++) begin
      end_block = last_end_block[channel];
      if (end_block < 0 || end_block >= BLOCKS_MAX)
        continue;
      elapsed = block_time[end_block] - sample_zero_time + 22.216;
      total += real'(64 * blocks_received[channel]) / (elapsed / 1000.0);
    end
    $display("FIGURE channel_msps %0.1f", total);
  endtask

  task automatic run_operation(logic [191:0] line);
    logic [7:0] operation;
    logic [7:0] flags;
    logic [15:0] argument;
    logic [31:0] word [0:4];
    logic [31:0] data_out;
    real limit;
    int attempts;
    operation = line[191:184];
    flags = line[183:176];
    argument = line[175:160];
    for (int index = 0; index < 5; index++)
      word[index] = line[159 - 32 * index -: 32];

    case (operation)
      OP_END: ;

      OP_RING: begin
        while (queue_next(tx_tail) == tx_head)
          ring_cycle();
        tx_frame[tx_tail] = {word[0][15:0], word[1]};
        tx_expect[tx_tail] = {word[2][15:0], word[3]};
        tx_mask[tx_tail] = word[4];
        tx_flags[tx_tail] = flags;
        tx_tail = queue_next(tx_tail);
      end

      OP_RING_WAIT: wait_ring();

      OP_WAIT_SAMPLE: begin
        if (flags[0] && segment_samples > longint'(word[0]))
          fail($sformatf("program late: sample %0d already captured (%0d)", word[0], segment_samples));
        limit = $realtime + 5000000.0;
        while (segment_samples <= longint'(word[0]) && $realtime < limit) begin
          if (!adc_run)
            fail($sformatf("waiting for sample %0d with the ADC stopped", word[0]));
          if (bench_test_mode)
            @(posedge core_clk);
          else
            @(posedge adc_clk);
        end
      end

      OP_WAIT_NS: #(real'(word[0]));

      OP_ADC_STOP: begin
        adc_run = 1'b0;
        wait (adc_parked);
      end

      OP_ADC_START: begin
        if (flags[1]) begin
          if (!bench_test_mode || rst_n)
            fail("a test-mode segment is armed only in test mode with rst_n low");
          adc_armed = 1'b1;
          adc_armed_base = longint'(word[0]);
        end else if (flags[0]) begin
          pin_index = longint'(word[0]);
          adc_edges = 0;
          segment_samples = 0;
          for (int block = 0; block < BLOCKS_MAX; block++)
            block_time[block] = 0.0;
        end
        drive_pins();
        adc_run = 1'b1;
      end

      OP_RESET: begin
        #(real'(word[0]));
        rst_n = 1'b0;
      end

      OP_RELEASE: begin
        do
          @(posedge core_clk);
        while (station_cycle % 4 != longint'(argument[1:0]));
        #1.0;
        rst_n = 1'b1;
        release_cycle = station_cycle;
        chip_released = 1'b1;
        if (adc_armed) begin
          adc_armed = 1'b0;
          pin_index = adc_armed_base;
          adc_edges = 0;
          segment_samples = 0;
          for (int block = 0; block < BLOCKS_MAX; block++)
            block_time[block] = 0.0;
          drive_pins();
        end
        test_change_phase = -1;
        res_phase_run = -1;
        tdo_checked = 1'b1;
        note($sformatf("rst_n released at station phase %0d", argument[1:0]));
      end

      OP_MARK: begin
        do
          @(posedge core_clk);
        while (station_cycle % 4 != 0);
        mark_driving = 1'b1;
        #1.0;
        time_mark = 1'b1;
        #0.1;
        mark_driving = 1'b0;
        if (!flags[0]) begin
          mark_id_queue[mark_tail] = int'(argument);
          mark_launch_queue[mark_tail] = station_cycle - release_cycle;
          mark_samples_queue[mark_tail] = segment_samples;
          mark_tail = (mark_tail + 1) % 64;
        end
        repeat (4) @(posedge core_clk);
        mark_driving = 1'b1;
        #1.0;
        time_mark = 1'b0;
        #0.1;
        mark_driving = 1'b0;
      end

      OP_TRST: trst_n = 1'b0;

      // The TAP may still be in reset for a few tck cycles after trst_n rises, so TMS stays high for
      // `argument` cycles: Test-Logic-Reset holds either way, and the access follows at once.
      OP_TRST_RELEASE: begin
        @(negedge jtag_clock);
        #(bench_test_mode ? 1.0 : 10.0);
        tms = 1'b1;
        trst_n = 1'b1;
        repeat (int'(argument)) begin
          @(posedge jtag_clock);
          #(bench_test_mode ? 0.5 : 1.0);
        end
      end

      OP_JTAG_IR: jtag_instruction(argument[3:0]);

      OP_JTAG_DR: begin
        jtag_data(int'(argument), word[0], data_out);
        if (((data_out ^ word[1]) & word[2]) != 32'd0)
          fail($sformatf("JTAG data register read %08h, expected %08h under mask %08h", data_out, word[1],
                         word[2]));
      end

      OP_JTAG_SHIFT: begin
        logic unused;
        jtag_to_idle();
        jtag_step(1'b1, 1'b0, unused);
        jtag_step(1'b0, 1'b0, unused);
        jtag_step(1'b0, 1'b0, unused);
        jtag_shift(int'(argument), word[0], data_out, 1'b0);
      end

      OP_JTAG_RESET: begin
        logic unused;
        repeat (5) jtag_step(1'b1, 1'b0, unused);
        jtag_step(1'b0, 1'b0, unused);
      end

      OP_JTAG_POLL: begin
        attempts = 0;
        data_out = 32'd0;
        do begin
          #(real'(word[3]));
          jtag_data(int'(argument), 32'd0, data_out);
          attempts++;
        end while ((data_out & word[0]) != word[1] && attempts < int'(word[2]));
        if ((data_out & word[0]) != word[1])
          fail($sformatf("JTAG poll gave %08h after %0d attempts", data_out, attempts));
        else if (((data_out ^ word[4]) & ((32'd1 << argument) - 32'd1)) != 32'd0)
          fail($sformatf("JTAG poll ended with %08h, expected %08h", data_out, word[4]));
        else
          note($sformatf("JTAG poll ended with %08h after %0d attempts", data_out, attempts));
      end

      OP_EXPECT_STATUS: begin
        status_value[status_tail] = word[0];
        status_mask[status_tail] = word[1];
        status_optional[status_tail] = flags[0];
        status_samples[status_tail] = segment_samples;
        status_tail = (status_tail + 1) % 32;
      end

      OP_CUT: cut_allowed = flags[0];

      OP_CHAIN: begin
        wait_ring();
        chain_length = int'(argument);
        dut_position = int'(word[0]);
      end

      OP_WAIT_RECORDS: wait_records(int'(argument), longint'(word[0]));

      OP_FIGURE: print_figure();

      OP_DEADLINES: deadlines_on = flags[0];

      // test_mode changes only while rst_n holds the chip; the TAP then starts from Test-Logic-Reset
      OP_TEST_MODE: begin
        if (rst_n)
          fail("test_mode changed with rst_n high");
        wait_ring();
        tms = 1'b1;
        test_mode = flags[0];
        bench_test_mode = flags[0];
        adc_first_edge = flags[0] ? 1 : 3;
        tap_state <= TAP_RESET;
        if (flags[0]) begin
          wait (ring_parked);
          wait (adc_parked);
        end
        @(posedge core_clk);
        #1.0;
        note($sformatf("test_mode %0d", flags[0]));
      end

      default: fail($sformatf("unknown program operation %02h", operation));
    endcase
  endtask

  function automatic void load_cases();
    string path;
    path = {case_dir, "/run.hex"};
    $readmemh(path, run_header);
    num_taps = int'(run_header[0]);
    program_length = int'(run_header[1]);
    adc_words = int'(run_header[2]);
    epoch_entries = int'(run_header[3]);
    mark_entries = int'(run_header[4]);
    watchdog_us = int'(run_header[5]);
    if (program_length == 0) begin
      $display("BENCH FAIL: no case files in %s (run tb/gen_cases.py)", case_dir);
      $finish(0);
    end
    if (program_length > PROGRAM_MAX || adc_words > ADC_WORDS_MAX || epoch_entries > EPOCH_MAX ||
        mark_entries > MARK_MAX) begin
      fail("case files larger than the bench allows");
      $finish(0);
    end
    $readmemh({case_dir, "/program.hex"}, program_line, 0, program_length - 1);
    if (adc_words > 0)
      $readmemh({case_dir, "/adc.hex"}, adc_word, 0, adc_words - 1);
    if (epoch_entries > 0) begin
      $readmemh({case_dir, "/epoch.hex"}, epoch_expected, 0, epoch_entries - 1);
      $readmemh({case_dir, "/epoch_meta.hex"}, epoch_meta, 0, epoch_entries - 1);
    end
    for (int group = 0; group < 256; group++)
      group_variants[group] = 0;
    for (int index = 0; index < epoch_entries; index++) begin
      if (meta_group(index) > group_last)
        group_last = meta_group(index);
      if (meta_variant(index) >= group_variants[meta_group(index)])
        group_variants[meta_group(index)] = meta_variant(index) + 1;
    end
    if (mark_entries > 0) begin
      $readmemh({case_dir, "/mark_meta.hex"}, mark_meta, 0, mark_entries - 1);
      $readmemh({case_dir, "/mark_state.hex"}, mark_state, 0, mark_entries - 1);
    end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish(0);
    end
    case_dir = {"tests/cases/", test_name};
    for (int index = 0; index < 16; index++)
      run_header[index] = 32'd0;
    load_cases();
    note($sformatf("run %s: %0d operations, %0d ADC words, %0d epoch records, %0d mark states, NUM_TAPS %0d",
                   test_name, program_length, adc_words, epoch_entries, mark_entries, num_taps));

    // Both resets fall before the first clock edge: flip-flops with an asynchronous reset need the edge to
    // leave a random power-up state.
    #1.0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #199.0;
    trst_n = 1'b1;

    for (int index = 0; index < program_length; index++) begin
      run_operation(program_line[index]);
      if (program_line[index][191:184] == OP_END)
        break;
    end

    // end of the program
    wait_ring();
    wait_records(65535, longint'(program_line[program_length - 1][159:128]));
    note($sformatf("%0d epoch, %0d time-mark and %0d status records checked, %0d cut, %0d ring frames checked",
                   epoch_records, mark_records, status_records, records_cut, frames_checked));
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", errors);
    $finish(0);
  end

  // watchdog
  initial begin
    #1000.0;
    wait (watchdog_us > 0);
    #(1000.0 * real'(watchdog_us));
    if (!finished) begin
      $display("BENCH FAIL: watchdog after %0d us", watchdog_us);
      $finish(0);
    end
  end

endmodule
