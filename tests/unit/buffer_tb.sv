// Unit testbench: sample capture and buffer on the kit's two-port SRAM models
`timescale 1ns / 1ps

module buffer_tb;

  localparam real CORE_PERIOD = 7.405;
  localparam real ADC_PERIOD = 22.216;
  localparam int  SLOTS = 16;

  logic        core_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        capture_reset = 1'b1;
  logic        datapath_reset = 1'b1;
  logic        capture_arst_n;
  logic        capture_rst_n;
  logic [3:0]  adc_i;
  logic [3:0]  adc_q;
  logic        block_ready;
  logic [31:0] block_index;
  logic        block_take = 1'b0;
  logic        read_enable = 1'b0;
  logic [2:0]  read_word = 3'd0;
  logic        block_done = 1'b0;
  logic [63:0] read_data;
  logic [31:0] sample_count;
  logic        overrun_event;
  logic [31:0] unused_rdata [4];

  // stimulus state
  int          adc_edge = 0;
  int          errors = 0;
  int          overrun_events = 0;
  logic        stall = 1'b0;
  int          slots_per_block = SLOTS;
  int          blocks_taken = 0;
  longint      taken_index [$];
  int          last_arrival_latency = 0;
  int          worst_arrival_latency = 0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #5.3;
    forever #(ADC_PERIOD / 2.0) adc_clk = !adc_clk;
  end

  assign capture_arst_n = rst_n && !capture_reset;

  reset_sync u_capture_reset (
    .clk       (adc_clk),
    .arst_n    (capture_arst_n),
    .test_mode (1'b0),
    .rst_n_out (capture_rst_n)
  );

  sample_buffer dut (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .capture_clk        (adc_clk),
    .capture_rst_n      (capture_rst_n),
    .adc_i              (adc_i),
    .adc_q              (adc_q),
    .capture_reset      (capture_reset),
    .datapath_reset     (datapath_reset),
    .block_ready        (block_ready),
    .block_index        (block_index),
    .block_take         (block_take),
    .read_enable        (read_enable),
    .read_word          (read_word),
    .block_done         (block_done),
    .read_data          (read_data),
    .sample_count       (sample_count),
    .overrun_event      (overrun_event),
    .mbist_low_a_en     (1'b0),
    .mbist_low_a_men    (1'b0),
    .mbist_low_a_wen    (1'b0),
    .mbist_low_a_ren    (1'b0),
    .mbist_low_a_addr   (8'h00),
    .mbist_low_a_din    (32'h0),
    .mbist_low_a_bm     (32'h0),
    .mbist_low_a_rdata  (unused_rdata[0]),
    .mbist_low_b_en     (1'b0),
    .mbist_low_b_men    (1'b0),
    .mbist_low_b_wen    (1'b0),
    .mbist_low_b_ren    (1'b0),
    .mbist_low_b_addr   (8'h00),
    .mbist_low_b_din    (32'h0),
    .mbist_low_b_bm     (32'h0),
    .mbist_low_b_rdata  (),
    .mbist_high_a_en    (1'b0),
    .mbist_high_a_men   (1'b0),
    .mbist_high_a_wen   (1'b0),
    .mbist_high_a_ren   (1'b0),
    .mbist_high_a_addr  (8'h00),
    .mbist_high_a_din   (32'h0),
    .mbist_high_a_bm    (32'h0),
    .mbist_high_a_rdata (unused_rdata[1]),
    .mbist_high_b_en    (1'b0),
    .mbist_high_b_men   (1'b0),
    .mbist_high_b_wen   (1'b0),
    .mbist_high_b_ren   (1'b0),
    .mbist_high_b_addr  (8'h00),
    .mbist_high_b_din   (32'h0),
    .mbist_high_b_bm    (32'h0),
    .mbist_high_b_rdata ()
  );

  // The sample that should be sample n since the last capture release
  function automatic logic [7:0] sample_value(input longint index);
    logic [31:0] mixed;

    mixed = 32'(index) * 32'h9E37_79B1;
    return mixed[31:24] ^ mixed[15:8];
  endfunction

  function automatic logic [63:0] word_value(input longint first);
    logic [63:0] value;

    for (int lane = 0; lane < 8; lane++) begin
      value[8 * lane +: 8] = sample_value(first + lane);
    end
    return value;
  endfunction

  // ADC: the sample on the pins at the third edge after the release is sample 0
  always @(posedge capture_arst_n) begin
    adc_edge = 0;
  end

  always @(posedge adc_clk) begin
    adc_edge = adc_edge + 1;
  end

  always @(negedge adc_clk) begin
    {adc_q, adc_i} = sample_value(longint'(adc_edge + 1 - 3));
  end

  // Latency from the edge that captures a block's last sample to block_ready
  always @(posedge adc_clk) begin
    if (capture_rst_n && adc_edge >= 3 && (adc_edge - 3) % 64 == 63 && !datapath_reset && !stall && !block_ready
        && !dut.u_capture.dropping_q) begin
      fork
        begin
          int cycles;

          cycles = 0;
          while (!block_ready && cycles < 40) begin
            @(posedge core_clk);
            cycles++;
          end
          if (!datapath_reset && !capture_reset) begin
            last_arrival_latency = cycles;
          end
        end
      join_none
    end
  end

  // sequencer stand-in
  // A block is taken with its first read, each of its slots reads words 0 to
  // 7, and block_done comes with the last read.
  logic        reading = 1'b0;
  longint      current_index;
  int          slot;
  int          word;
  logic        check_valid [3];
  logic [63:0] check_word [3];
  longint      check_address [3];

  initial begin
    for (int stage = 0; stage < 3; stage++) begin
      check_valid[stage] = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    logic issue;

    if (check_valid[2] && rst_n && read_data !== check_word[2]) begin
      $error("block %0d word %0d: read %h, expected %h", check_address[2] / 64, (check_address[2] % 64) / 8,
             read_data, check_word[2]);
      errors++;
    end
    check_valid[2] <= check_valid[1];
    check_word[2] <= check_word[1];
    check_address[2] <= check_address[1];
    check_valid[1] <= check_valid[0];
    check_word[1] <= check_word[0];
    check_address[1] <= check_address[0];

    block_take <= 1'b0;
    block_done <= 1'b0;
    issue = 1'b0;
    if (datapath_reset || !rst_n) begin
      reading = 1'b0;
    end else if (!reading && block_ready && !stall) begin
      reading = 1'b1;
      current_index = longint'(block_index);
      taken_index.push_back(current_index);
      blocks_taken++;
      block_take <= 1'b1;
      slot = 0;
      word = 0;
      issue = 1'b1;
    end else if (reading) begin
      issue = 1'b1;
    end

    read_enable <= issue;
    check_valid[0] <= issue;
    if (issue) begin
      read_word <= 3'(word);
      check_word[0] <= word_value(current_index + 8 * word);
      check_address[0] <= current_index + 8 * word;
      if (word == 7 && slot == slots_per_block - 1) begin
        block_done <= 1'b1;
        reading = 1'b0;
      end else if (word == 7) begin
        word = 0;
        slot++;
      end else begin
        word++;
      end
    end
  end

  always @(posedge core_clk) begin
    if (overrun_event) begin
      overrun_events++;
    end
    if (last_arrival_latency > worst_arrival_latency) begin
      worst_arrival_latency = last_arrival_latency;
    end
  end

  // The synchronized count lags the pins by a few samples
  always @(posedge core_clk) begin
    if (rst_n && !capture_reset && capture_rst_n && adc_edge > 8) begin
      longint lag;

      lag = longint'(adc_edge - 2) - longint'(sample_count);
      if (lag < 0 || lag > 3) begin
        $error("sample count %0d lags the pins by %0d", sample_count, lag);
        errors++;
      end
    end
  end

  task automatic check(input string what, input logic condition);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  task automatic wait_blocks(input int count);
    int target;

    target = blocks_taken + count;
    wait (blocks_taken >= target);
  endtask

  // Release a control bit away from an ADC edge, as a ring write would be, by
  // waiting for the core edge after an ADC falling edge.
  task automatic release_safely(input logic capture);
    @(negedge adc_clk);
    @(posedge core_clk);
    if (capture) begin
      capture_reset <= 1'b0;
    end else begin
      datapath_reset <= 1'b0;
    end
  endtask

  // Taken blocks must follow each other by 64 samples, except at `allowed` gaps
  task automatic check_sequence(input string what, input int allowed);
    int gaps;

    gaps = 0;
    for (int index = 1; index < taken_index.size(); index++) begin
      if (taken_index[index] != taken_index[index - 1] + 64) begin
        gaps++;
      end
    end
    if (gaps != allowed) begin
      $error("%s: %0d gaps in the block sequence, expected %0d", what, gaps, allowed);
      errors++;
    end
  endtask

  initial begin
    #800us;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    longint index_at_release;
    int     events_before;

    // rst_n falls just before the first clock edge, because a flop with an
    // asynchronous reset leaves its random power-up state only on that edge.
    #1 rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #1 rst_n = 1'b1;
    repeat (10) @(posedge core_clk);

    // normal traffic from the first release
    @(posedge core_clk);
    datapath_reset <= 1'b0;
    release_safely(1'b1);
    @(posedge core_clk);
    check("block ready in the first cycle after the capture release", !block_ready);
    wait_blocks(12);
    check("first block after release has index 0", taken_index[0] == 0);
    check_sequence("normal traffic", 0);
    check("no overrun in normal traffic", overrun_events == 0);

    // overrun: stall the core, then drain at three blocks a block period, so
    // capture must keep dropping for several blocks after the first is freed
    stall = 1'b1;
    wait (!reading);
    taken_index.delete();
    repeat (40 * 192) @(posedge core_clk);
    check("overrun flagged once", overrun_events == 1);
    slots_per_block = 8;
    stall = 1'b0;
    wait_blocks(40);
    slots_per_block = SLOTS;
    wait_blocks(6);
    check("32 blocks before the gap", taken_index[32] != taken_index[31] + 64);
    check_sequence("overrun", 1);
    check("overrun flagged once", overrun_events == 1);

    // capture reset alone, in the middle of a block being read
    taken_index.delete();
    wait (reading && slot == 5);
    @(posedge core_clk);
    capture_reset <= 1'b1;
    repeat (2) @(posedge core_clk);
    repeat (300) begin
      @(posedge core_clk);
      check("no block while capture is in reset", !block_ready);
    end
    release_safely(1'b1);
    @(posedge core_clk);
    check("block ready in the first cycle after the capture release", !block_ready);
    taken_index.delete();
    wait_blocks(6);
    check("first block after the capture reset has index 0", taken_index[0] == 0);
    check_sequence("after capture reset", 0);

    // datapath reset alone, short and long
    for (int hold = 0; hold < 2; hold++) begin
      wait (reading && slot == 9);
      @(posedge core_clk);
      datapath_reset <= 1'b1;
      repeat (hold == 0 ? 500 : 40 * 192) @(posedge core_clk);
      index_at_release = longint'(adc_edge - 3);
      events_before = overrun_events;
      taken_index.delete();
      release_safely(1'b0);
      wait_blocks(5);
      check("fresh block after the datapath reset", taken_index[0] > index_at_release - 128);
      check("block not from the future", taken_index[0] <= index_at_release + 128);
      check_sequence("after datapath reset", 0);
      check("no overrun from the datapath reset", overrun_events == events_before);
    end

    // chip reset in mid-traffic: CONTROL comes back with both resets set
    wait (reading && slot == 3);
    #2 rst_n = 1'b0;
    capture_reset = 1'b1;
    datapath_reset = 1'b1;
    for (int stage = 0; stage < 3; stage++) begin
      check_valid[stage] <= 1'b0;
    end
    repeat (20) @(posedge core_clk);
    #1 rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    datapath_reset <= 1'b0;
    release_safely(1'b1);
    taken_index.delete();
    wait_blocks(4);
    check("first block after the chip reset has index 0", taken_index[0] == 0);
    check_sequence("after chip reset", 0);

    check("block ready within 12 core cycles of the last sample", worst_arrival_latency <= 12);
    $display("buffer_tb: %0d blocks read, %0d overrun events, block ready %0d core cycles after its last sample",
             blocks_taken, overrun_events, worst_arrival_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
