// Time marks and the core cycle counter. time_mark is sampled at phase 3, and
// for each mark we keep the cycle and sample counts, tell the front end which
// channels to take and store each taken channel's state as it arrives. The
// store is a chain of 16 entries of 80 bits that shifts toward entry 0:
// channels enter at entry 15 in channel order, are shifted down once all are
// in, and leave from entry 0 as the record is sent. One mark is handled at a
// time, from its capture until its record has been handed to the framer.
module time_mark_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        datapath_reset,
  input  logic        time_mark,
  input  logic [1:0]  phase,
  input  logic [15:0] channel_enable,
  input  logic [31:0] sample_count,
  output logic [31:0] core_cycle,

  // snapshot request
  output logic        mark_event,
  output logic [15:0] mark_mask,
  output logic        mark_dropped_event,

  // snapshots from the front end
  input  logic        snapshot_valid,
  input  logic [3:0]  snapshot_channel,
  input  logic        snapshot_taken,
  input  logic [31:0] snapshot_carrier_phase,
  input  logic [31:0] snapshot_code_phase,
  input  logic [15:0] snapshot_epoch,
  input  logic [31:0] snapshot_reference,
  input  logic        snapshot_done,

  // record source
  output logic        mark_valid,
  output logic [15:0] mark_word,
  output logic        mark_last,
  input  logic        mark_ready
);

  localparam int ENTRIES = 16;

  typedef enum logic [1:0] {
    IDLE,
    TAKING,
    ALIGNING,
    SENDING
  } mark_state_t;

  mark_state_t state_q;
  logic        running_q;
  logic [31:0] core_cycle_q;
  logic        mark_sample_q;
  logic        mark_previous_q;
  logic        mark_seen;
  logic        mark_accept;
  logic        mark_dropped_q;
  logic        counts_clk;
  logic [31:0] record_cycle_q;
  logic [31:0] record_sample_q;
  logic        reference_load;
  logic        reference_clk;
  logic [31:0] record_reference_q;
  logic [15:0] record_mask_q;
  logic [7:0]  mark_number_q;
  logic [7:0]  record_number;
  logic        store_write;
  logic        store_align;
  logic        store_advance;
  logic        store_shift;
  logic        store_clk;
  logic [79:0] store_q [ENTRIES];
  logic [4:0]  shift_count_q;
  logic [4:0]  channel_count_q;
  logic        in_channels_q;
  logic [2:0]  word_index_q;
  logic        channel_end;
  logic        header_end;
  logic [79:0] head_entry;

  // core cycle counter
  // running_q holds the count at 0 for the first edge after the release of
  // rst_n, so the count equals the cycles since that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      core_cycle_q <= 32'd0;
    end else begin
      running_q <= 1'b1;
      core_cycle_q <= core_cycle_q + {31'd0, running_q};
    end
  end

  // mark capture
  // time_mark is timed as a four-cycle path into mark_sample_q alone, which
  // therefore loads only at phase 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_sample_q <= 1'b0;
    end else if (phase == 2'd3) begin
      mark_sample_q <= time_mark;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  mark_sample_phase : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(phase) == 2'd3 || mark_sample_q == $past(mark_sample_q)
  );
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_previous_q <= 1'b0;
    end else if (phase == 2'd0) begin
      mark_previous_q <= mark_sample_q;
    end
  end

  // A mark belongs to the phase 0 cycle after its sample, which is the cycle
  // that mark_event marks and whose counts go into the record.
  assign mark_seen = phase == 2'd0 && mark_sample_q && !mark_previous_q && !datapath_reset;
  assign mark_accept = mark_seen && state_q == IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_dropped_q <= 1'b0;
    end else begin
      mark_dropped_q <= mark_seen && state_q != IDLE;
    end
  end

  // cycle and sample counts at the mark
  clock_gate u_counts_gate (
    .clk         (clk),
    .enable      (mark_accept),
    .test_enable (scan_enable),
    .gated_clk   (counts_clk)
  );

  always_ff @(posedge counts_clk) begin
    record_cycle_q <= core_cycle_q;
    record_sample_q <= sample_count;
  end

  // reference index
  // It comes with each snapshot and with snapshot_done, which covers a mark
  // whose channels were all disabled before they were taken.
  assign reference_load = state_q == TAKING && (snapshot_valid || snapshot_done);

  clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (reference_load),
    .test_enable (scan_enable),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    record_reference_q <= snapshot_reference;
  end

  // sequence
  assign store_write = state_q == TAKING && snapshot_valid && snapshot_taken;
  assign store_align = state_q == ALIGNING && shift_count_q != 5'(ENTRIES);
  assign channel_end = in_channels_q && word_index_q == 3'd4;
  assign header_end = !in_channels_q && word_index_q == 3'd7;
  assign store_advance = state_q == SENDING && mark_ready && channel_end;
  assign store_shift = store_write || store_align || store_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      record_mask_q <= 16'h0;
      shift_count_q <= 5'd0;
      channel_count_q <= 5'd0;
      in_channels_q <= 1'b0;
      word_index_q <= 3'd0;
      mark_number_q <= 8'd0;
    end else if (datapath_reset) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (mark_accept) begin
            state_q <= TAKING;
            record_mask_q <= 16'h0;
            shift_count_q <= 5'd0;
            channel_count_q <= 5'd0;
          end
        end

        TAKING: begin
          if (store_write) begin
            record_mask_q[snapshot_channel] <= 1'b1;
            shift_count_q <= shift_count_q + 5'd1;
            channel_count_q <= channel_count_q + 5'd1;
          end
          if (snapshot_done) begin
            state_q <= ALIGNING;
            mark_number_q <= mark_number_q + 8'd1;
          end
        end

        ALIGNING: begin
          if (store_align) begin
            shift_count_q <= shift_count_q + 5'd1;
          end else begin
            state_q <= SENDING;
            in_channels_q <= 1'b0;
            word_index_q <= 3'd0;
          end
        end

        // SENDING
        default: begin
          if (mark_ready) begin
            if (mark_last) begin
              state_q <= IDLE;
            end else if (header_end || channel_end) begin
              in_channels_q <= 1'b1;
              word_index_q <= 3'd0;
            end else begin
              word_index_q <= word_index_q + 3'd1;
            end
            if (channel_end) begin
              channel_count_q <= channel_count_q - 5'd1;
            end
          end
        end
      endcase
    end
  end

  // snapshot store
  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_shift),
    .test_enable (scan_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_q[ENTRIES - 1] <= {snapshot_carrier_phase, snapshot_code_phase, snapshot_epoch};
    for (int entry = 0; entry < ENTRIES - 1; entry++) begin
      store_q[entry] <= store_q[entry + 1];
    end
  end

  // record words
  // The mark count has already counted this record when it is sent.
  assign record_number = mark_number_q - 8'd1;
  assign head_entry = store_q[0];

  always_comb begin
    if (in_channels_q) begin
      case (word_index_q)
        3'd0:    mark_word = head_entry[79:64];
        3'd1:    mark_word = head_entry[63:48];
        3'd2:    mark_word = head_entry[47:32];
        3'd3:    mark_word = head_entry[31:16];
        default: mark_word = head_entry[15:0];
      endcase
    end else begin
      case (word_index_q)
        3'd0:    mark_word = {8'h20, record_number};
        3'd1:    mark_word = record_cycle_q[31:16];
        3'd2:    mark_word = record_cycle_q[15:0];
        3'd3:    mark_word = record_sample_q[31:16];
        3'd4:    mark_word = record_sample_q[15:0];
        3'd5:    mark_word = record_reference_q[31:16];
        3'd6:    mark_word = record_reference_q[15:0];
        default: mark_word = record_mask_q;
      endcase
    end
  end

  assign mark_valid = state_q == SENDING;
  assign mark_last = header_end ? channel_count_q == 5'd0 : channel_end && channel_count_q == 5'd1;

  assign core_cycle = core_cycle_q;
  assign mark_event = mark_accept;
  assign mark_mask = channel_enable;
  assign mark_dropped_event = mark_dropped_q;

endmodule
