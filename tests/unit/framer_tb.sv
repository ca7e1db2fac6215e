// Unit testbench: result framer with the time-mark unit, a stand-in epoch source and a stand-in front end
`timescale 1ns / 1ps

module framer_tb;

  localparam real CORE_PERIOD = 7.405;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        datapath_reset = 1'b1;
  logic [1:0]  phase;
  logic        time_mark = 1'b0;
  logic [15:0] channel_enable = 16'h0;
  logic [31:0] sample_count = 32'h0;
  logic [31:0] core_cycle;
  logic        mark_event;
  logic [15:0] mark_mask;
  logic        mark_dropped_event;
  logic        snapshot_valid = 1'b0;
  logic [3:0]  snapshot_channel = 4'h0;
  logic        snapshot_taken = 1'b0;
  logic [31:0] snapshot_carrier_phase = 32'h0;
  logic [31:0] snapshot_code_phase = 32'h0;
  logic [15:0] snapshot_epoch = 16'h0;
  logic [31:0] snapshot_reference = 32'h0;
  logic        snapshot_done = 1'b0;
  logic        mark_valid;
  logic [15:0] mark_word;
  logic        mark_last;
  logic        mark_ready;
  logic        epoch_valid = 1'b0;
  logic [15:0] epoch_word = 16'h0;
  logic        epoch_last = 1'b0;
  logic        epoch_ready;
  logic        status_request = 1'b0;
  logic [3:0]  status_value = 4'h0;
  logic [31:0] last_block_index = 32'h0;
  logic [3:0]  res_data;
  logic        res_frame;
  logic        res_clk;

  int          errors = 0;
  int          bench_cycle = 0;
  logic        counting = 1'b0;

  // expected records, each a list of 16-bit words, and what was received
  typedef logic [15:0] words_t [$];
  words_t      expected_epoch [$];
  words_t      expected_other [$];
  int          records_received = 0;
  int          records_cut = 0;
  string       record_order = "";
  int          mark_dropped_events = 0;

  always #(CORE_PERIOD / 2.0) clk = !clk;

  time_mark_capture u_mark (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_enable            (1'b0),
    .datapath_reset         (datapath_reset),
    .time_mark              (time_mark),
    .phase                  (phase),
    .channel_enable         (channel_enable),
    .sample_count           (sample_count),
    .core_cycle             (core_cycle),
    .mark_event             (mark_event),
    .mark_mask              (mark_mask),
    .mark_dropped_event     (mark_dropped_event),
    .snapshot_valid         (snapshot_valid),
    .snapshot_channel       (snapshot_channel),
    .snapshot_taken         (snapshot_taken),
    .snapshot_carrier_phase (snapshot_carrier_phase),
    .snapshot_code_phase    (snapshot_code_phase),
    .snapshot_epoch         (snapshot_epoch),
    .snapshot_reference     (snapshot_reference),
    .snapshot_done          (snapshot_done),
    .mark_valid             (mark_valid),
    .mark_word              (mark_word),
    .mark_last              (mark_last),
    .mark_ready             (mark_ready)
  );

  result_framer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_enable      (1'b0),
    .datapath_reset   (datapath_reset),
    .phase            (phase),
    .mark_valid       (mark_valid),
    .mark_word        (mark_word),
    .mark_last        (mark_last),
    .mark_ready       (mark_ready),
    .epoch_valid      (epoch_valid),
    .epoch_word       (epoch_word),
    .epoch_last       (epoch_last),
    .epoch_ready      (epoch_ready),
    .status_request   (status_request),
    .status_value     (status_value),
    .sample_count     (sample_count),
    .last_block_index (last_block_index),
    .res_data         (res_data),
    .res_frame        (res_frame),
    .res_clk          (res_clk)
  );

  // cycle count since the first edge after the release of rst_n
  always @(posedge clk) begin
    if (rst_n && !counting) begin
      counting <= 1'b1;
      bench_cycle <= 0;
    end else if (counting) begin
      bench_cycle <= bench_cycle + 1;
    end
  end

  always @(posedge clk) begin
    if (counting && rst_n) begin
      if (core_cycle !== 32'(bench_cycle) || phase !== 2'(bench_cycle)) begin
        $error("cycle %0d: core_cycle %0d, phase %0d", bench_cycle, core_cycle, phase);
        errors++;
      end
    end
    sample_count <= sample_count + ((bench_cycle % 3 == 0) ? 32'd1 : 32'd0);
    if (mark_dropped_event) begin
      mark_dropped_events++;
    end
  end

  // The divided clock is high in phases 0 and 1
  always @(negedge clk) begin
    if (rst_n && res_clk !== (phase == 2'd0 || phase == 2'd1)) begin
      $error("res_clk %b in phase %0d", res_clk, phase);
      errors++;
    end
  end

  // epoch source: one record at a time from its queue, word after word
  words_t epoch_pending [$];
  words_t epoch_current;
  int     epoch_position = 0;
  logic   epoch_active = 1'b0;
  int     epoch_delay = 0;

  always @(posedge clk) begin
    if (datapath_reset) begin
      epoch_active <= 1'b0;
      epoch_valid <= 1'b0;
      epoch_pending.delete();
    end else if (!epoch_active) begin
      if (epoch_pending.size() > 0) begin
        epoch_current = epoch_pending.pop_front();
        epoch_active <= 1'b1;
        epoch_position = 0;
        epoch_valid <= 1'b1;
        epoch_word <= epoch_current[0];
        epoch_last <= epoch_current.size() == 1;
      end
    end else if (epoch_ready) begin
      epoch_position++;
      if (epoch_position == epoch_current.size()) begin
        epoch_active <= 1'b0;
        epoch_valid <= 1'b0;
      end else begin
        // The next word may take a few cycles; valid stays high meanwhile.
        epoch_delay = $urandom_range(6, 0);
        fork
          automatic int position = epoch_position;
          automatic int delay = epoch_delay;
          begin
            repeat (delay) @(posedge clk);
            epoch_word <= epoch_current[position];
            epoch_last <= position == epoch_current.size() - 1;
          end
        join_none
        if (epoch_delay != 0) begin
          epoch_word <= 16'hDEAD;
        end
      end
    end
  end

  task automatic queue_epoch(input int channel, input int length);
    words_t record;

    record.push_back({4'h1, 4'(channel), 8'h11});
    for (int index = 1; index < length; index++) begin
      record.push_back(16'($urandom()));
    end
    epoch_pending.push_back(record);
    expected_epoch.push_back(record);
  endtask

  // front end stand-in: snapshots for the channels of each mark
  logic [15:0] disable_before_taken = 16'h0;
  int          mark_number = 0;
  logic [31:0] mark_cycle;

  function automatic logic [31:0] carrier_of(input int number, input int channel);
    return 32'hCA00_0000 ^ (number << 16) ^ (channel << 4) ^ 32'h0000_0003;
  endfunction

  function automatic logic [31:0] code_of(input int number, input int channel);
    return 32'hC0DE_0000 ^ (number << 12) ^ (channel << 8);
  endfunction

  always @(posedge clk) begin
    if (mark_event) begin
      mark_cycle = core_cycle;
      if (mark_cycle !== 32'(mark_launch + 4)) begin
        $error("mark raised in cycle %0d taken in cycle %0d", mark_launch, mark_cycle);
        errors++;
      end
      fork
        automatic logic [15:0] mask = mark_mask;
        automatic logic [15:0] skip = disable_before_taken;
        automatic int number = mark_number;
        automatic logic [31:0] cycle = mark_cycle;
        automatic logic [31:0] sample = sample_count;
        begin
          automatic words_t      record;
          automatic logic [15:0] reported;
          automatic logic [31:0] reference;

          reported = mask & ~skip;
          reference = 32'h0004_0000 + 32'(number) * 32'd64;
          record.push_back({8'h20, 8'(number)});
          record.push_back(cycle[31:16]);
          record.push_back(cycle[15:0]);
          record.push_back(sample[31:16]);
          record.push_back(sample[15:0]);
          record.push_back(reference[31:16]);
          record.push_back(reference[15:0]);
          record.push_back(reported);
          for (int channel = 0; channel < 16; channel++) begin
            if (reported[channel]) begin
              record.push_back(carrier_of(number, channel) >> 16);
              record.push_back(16'(carrier_of(number, channel)));
              record.push_back(code_of(number, channel) >> 16);
              record.push_back(16'(code_of(number, channel)));
              record.push_back(16'(number * 16 + channel));
            end
          end
          expected_other.push_back(record);

          repeat ($urandom_range(200, 10)) @(posedge clk);
          for (int channel = 0; channel < 16; channel++) begin
            if (mask[channel]) begin
              snapshot_valid <= 1'b1;
              snapshot_channel <= 4'(channel);
              snapshot_taken <= !skip[channel];
              snapshot_carrier_phase <= carrier_of(number, channel);
              snapshot_code_phase <= code_of(number, channel);
              snapshot_epoch <= 16'(number * 16 + channel);
              snapshot_reference <= reference;
              @(posedge clk);
              snapshot_valid <= 1'b0;
              snapshot_reference <= 32'hFFFF_FFFF;
              repeat (7) @(posedge clk);
            end
          end
          snapshot_done <= 1'b1;
          snapshot_reference <= reference;
          @(posedge clk);
          snapshot_done <= 1'b0;
        end
      join_none
      mark_number++;
    end
  end

  // station: raise the mark at a phase 0 edge and hold it for four cycles
  logic mark_request = 1'b0;
  int   mark_hold = 0;
  int   mark_launch = 0;

  always @(posedge clk) begin
    if (mark_hold != 0) begin
      mark_hold <= mark_hold - 1;
      if (mark_hold == 1) begin
        time_mark <= 1'b0;
      end
    end else if (mark_request && phase == 2'd3) begin
      mark_request <= 1'b0;
      time_mark <= 1'b1;
      mark_hold <= 4;
      mark_launch <= bench_cycle + 1;
    end
  end

  task automatic raise_mark();
    mark_request = 1'b1;
    wait (mark_hold == 1);
    repeat (4) @(posedge clk);
  endtask

  // time_mark may change only as phase 0 begins
  logic time_mark_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n && time_mark !== time_mark_before && phase != 2'd0) begin
      $error("time_mark changed outside phase 0");
      errors++;
    end
    time_mark_before <= time_mark;
  end

  // status records
  task automatic queue_status();
    words_t record;

    record.push_back(16'h3000);
    record.push_back(16'h0000);
    record.push_back({12'h000, status_value});
    expected_other.push_back(record);
  endtask

  // station: read records on the rising edge of res_clk
  logic [3:0]  nibbles [$];
  logic        frame_before = 1'b0;

  task automatic finish_record();
    words_t record;
    words_t wanted;
    logic   found;

    for (int index = 0; index + 3 < nibbles.size(); index += 4) begin
      record.push_back({nibbles[index], nibbles[index + 1], nibbles[index + 2], nibbles[index + 3]});
    end
    if (nibbles.size() % 4 != 0) begin
      $error("record of %0d nibbles", nibbles.size());
      errors++;
    end
    nibbles.delete();
    records_received++;
    case (record[0][15:12])
      4'h1: begin
        record_order = {record_order, "e"};
        wanted = expected_epoch.pop_front();
      end
      4'h2: begin
        record_order = {record_order, "m"};
        found = 1'b0;
        for (int index = 0; index < expected_other.size(); index++) begin
          if (!found && expected_other[index][0][15:12] == 4'h2) begin
            wanted = expected_other[index];
            expected_other.delete(index);
            found = 1'b1;
          end
        end
      end
      4'h3: begin
        record_order = {record_order, "s"};
        found = 1'b0;
        for (int index = 0; index < expected_other.size(); index++) begin
          if (!found && expected_other[index][0][15:12] == 4'h3) begin
            wanted = expected_other[index];
            expected_other.delete(index);
            found = 1'b1;
          end
        end
        // sample count and block index: the low half must belong to the high
        if (record.size() == 7) begin
          logic [31:0] sample;

          sample = {record[3], record[4]};
          if (sample > sample_count || sample + 32'd40 < sample_count) begin
            $error("status sample count %0d, now %0d", sample, sample_count);
            errors++;
          end
          if ({record[5], record[6]} !== last_block_index) begin
            $error("status block index %h, expected %h", {record[5], record[6]}, last_block_index);
            errors++;
          end
          wanted.push_back(record[3]);
          wanted.push_back(record[4]);
          wanted.push_back(record[5]);
          wanted.push_back(record[6]);
        end
      end
      default: begin
        $error("record with header %h", record[0]);
        errors++;
      end
    endcase
    if (record.size() != wanted.size()) begin
      $error("record %h of %0d words, expected %0d", record[0], record.size(), wanted.size());
      errors++;
    end else begin
      for (int index = 0; index < record.size(); index++) begin
        if (record[index] !== wanted[index]) begin
          $error("record %h word %0d is %h, expected %h", record[0], index, record[index], wanted[index]);
          errors++;
        end
      end
    end
  endtask

  logic cutting = 1'b0;

  always @(posedge res_clk) begin
    if (rst_n) begin
      if (!res_frame && res_data !== 4'h0) begin
        $error("res_data %h between records", res_data);
        errors++;
      end
      if (res_frame) begin
        nibbles.push_back(res_data);
      end else if (frame_before) begin
        if (cutting) begin
          nibbles.delete();
          records_cut++;
        end else begin
          finish_record();
        end
      end
      frame_before <= res_frame;
    end
  end

  task automatic wait_idle();
    wait (epoch_pending.size() == 0 && !epoch_active && expected_epoch.size() == 0 && expected_other.size() == 0);
    repeat (16) @(posedge clk);
  endtask

  initial begin
    #2ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    // rst_n falls just before the first clock edge, because a flop with an
    // asynchronous reset leaves its random power-up state only on that edge.
    #1 rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #2 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    datapath_reset <= 1'b0;
    last_block_index <= 32'h0001_2340;
    channel_enable <= 16'hF0F3;
    repeat (10) @(posedge clk);

    // single records of each kind
    queue_epoch(3, 57);
    wait_idle();
    status_value <= 4'h5;
    @(posedge clk);
    queue_status();
    status_request <= 1'b1;
    @(posedge clk);
    status_request <= 1'b0;
    wait_idle();
    raise_mark();
    wait_idle();
    if (record_order != "esm") begin
      $error("records %s", record_order);
      errors++;
    end

    // arbitration: while an epoch record is sent, a mark record, two status
    // requests and more epoch records wait; then mark, status, epoch follow
    record_order = "";
    disable_before_taken = 16'h0020;
    queue_epoch(0, 40);
    wait (epoch_active);
    raise_mark();
    queue_status();
    status_request <= 1'b1;
    @(posedge clk);
    status_request <= 1'b0;
    repeat (3) @(posedge clk);
    status_request <= 1'b1;
    @(posedge clk);
    status_request <= 1'b0;
    queue_epoch(1, 9);
    queue_epoch(2, 3);
    wait_idle();
    if (record_order != "emsee") begin
      $error("records %s, expected emsee", record_order);
      errors++;
    end

    // a mark with no channel, then a second mark while the first is being
    // taken, which is dropped
    record_order = "";
    disable_before_taken = 16'h0000;
    channel_enable <= 16'h0000;
    @(posedge clk);
    raise_mark();
    wait_idle();
    channel_enable <= 16'hFFFF;
    disable_before_taken = 16'h8001;
    raise_mark();
    repeat (8) @(posedge clk);
    raise_mark();
    wait_idle();
    if (mark_dropped_events != 1) begin
      $error("%0d marks dropped, expected 1", mark_dropped_events);
      errors++;
    end
    raise_mark();
    wait_idle();
    if (record_order != "mmm") begin
      $error("records %s, expected mmm", record_order);
      errors++;
    end

    // back-to-back epoch records from several channels
    record_order = "";
    for (int channel = 0; channel < 6; channel++) begin
      queue_epoch(channel, $urandom_range(30, 1));
    end
    wait_idle();

    // datapath reset in the middle of a record: the frame ends at once
    queue_epoch(7, 57);
    wait (epoch_active);
    repeat (200) @(posedge clk);
    cutting = 1'b1;
    datapath_reset <= 1'b1;
    expected_epoch.delete();
    repeat (9) @(posedge clk);
    if (res_frame !== 1'b0) begin
      $error("res_frame still high in datapath reset");
      errors++;
    end
    repeat (20) @(posedge clk);
    cutting = 1'b0;
    datapath_reset <= 1'b0;
    @(posedge clk);
    if (records_cut != 1) begin
      $error("%0d records cut", records_cut);
      errors++;
    end
    queue_epoch(8, 5);
    wait_idle();

    $display("framer_tb: %0d records, %0d cut", records_received, records_cut);
    if (errors == 0 && records_received == 18) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors, %0d records)", errors, records_received);
    end
    $finish;
  end

endmodule
