// Epoch dump. A flip hands a channel's finished bank to us; once its last
// write-back has landed we read the bank through the strips' free port cycles:
// the integration header (kept in word 4 of strip 5, written at the flip), then
// prompt and the early/late pairs for the metric flags, then every tap again
// while the epoch record goes out word by word. Channels wait in dump_pending
// and the lowest one is served first.
module epoch_dump
  import corr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        datapath_reset,
  input  logic                        scan_enable,

  // integration hand-over
  input  logic                        flip_valid,
  input  logic [3:0]                  flip_channel,
  input  logic                        flip_bank,
  input  logic                        header_valid,
  input  logic [3:0]                  header_channel,
  input  logic                        header_bank,
  input  logic [11:0]                 header_block_count,
  input  logic [31:0]                 header_start_phase,
  input  logic [15:0]                 header_start_epoch,
  output logic [15:0]                 dump_pending,

  // header writes
  output logic [STRIP_COUNT-1:0]      header_request,
  output logic [7:0]                  header_address,
  output logic [63:0]                 header_data,
  input  logic [STRIP_COUNT-1:0]      header_grant,

  // strip reads
  output logic [STRIP_COUNT-1:0]      dump_request,
  output logic [7:0]                  dump_address,
  input  logic [STRIP_COUNT-1:0]      dump_grant,
  input  logic [STRIP_COUNT-1:0]      dump_valid,
  input  logic [STRIP_COUNT-1:0][63:0] strip_data,

  // metric fractions
  input  logic [7:0]                  diff_fraction,
  input  logic [7:0]                  sum_fraction,

  // epoch record
  output logic                        epoch_valid,
  output logic [15:0]                 epoch_word,
  output logic                        epoch_last,
  input  logic                        epoch_ready
);

  localparam int          HEADER_STRIP = STRIP_COUNT - 1;
  localparam logic [2:0]  HEADER_WORD = 3'd4;
  localparam int          PAIRS = (NUM_TAPS - 1) / 2;
  localparam logic [4:0]  LAST_METRIC_TAP = 5'(2 * PAIRS);
  localparam logic [4:0]  LAST_TAP = 5'(NUM_TAPS);

  // The last write-back of a strip lands at most 12 cycles after the pre-sums.
  localparam logic [3:0]  SETTLE_CYCLES = 4'd12;

  // A strip with four words has no free port cycle while slots run, for up to
  // 128 cycles, in which the record takes about three taps. We then read ahead
  // into four tap buffers in the free cycles; otherwise one buffer is enough.
  localparam int          TAP_BUFFERS = strip_words(0) == 4 ? 4 : 1;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    METRICS,
    FLAGS,
    RECORD
  } dump_state_t;

  dump_state_t            state_q;
  logic                   header_pending_q;
  logic [15:0]            pending_q;
  logic [15:0]            pending_bank_q;
  logic [3:0]             settle_q;
  logic [3:0]             lowest;
  logic                   select;
  logic [3:0]             channel_q;
  logic                   bank_q;
  logic                   finished;

  logic                   read_request_q;
  logic                   read_wait_q;
  logic [2:0]             read_strip_q;
  logic [2:0]             read_word_q;
  logic                   read_idle;
  logic                   read_issue;
  logic                   read_granted;
  logic                   read_done;
  logic [59:0]            read_value;

  logic [4:0]             tap_q;
  logic [2:0]             tap_strip_q;
  logic [2:0]             tap_word_q;
  logic                   tap_restart;
  logic                   metric_start;
  logic                   metric_tap_valid;
  logic                   metric_tap_ready;
  logic                   flags_valid;
  logic [15:0]            flags;

  logic                   header_clk;
  logic                   header_load;
  logic [11:0]            block_count_q;
  logic [15:0]            start_epoch_q;
  logic [31:0]            start_phase_q;
  logic                   flags_clk;
  logic [15:0]            flags_q;
  logic                   tap_load;
  logic                   tap_unload;
  logic [TAP_BUFFERS-1:0] tap_clk;
  logic [47:0]            tap_buffer_q [4];
  logic [1:0]             tap_head_q;
  logic [1:0]             tap_tail_q;
  logic [2:0]             tap_count_q;
  logic [47:0]            tap_value;

  logic [2:0]             field_q;
  logic                   in_taps_q;
  logic [1:0]             part_q;
  logic [4:0]             sent_tap_q;
  logic                   loaded_last_q;
  logic                   word_valid_q;
  logic [15:0]            word_q;
  logic                   word_last_q;
  logic                   record_start;
  logic                   word_free;
  logic                   word_available;
  logic                   word_load;
  logic [15:0]            next_word;
  logic                   next_last;

  // header write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending_q <= 1'b0;
    end else if (datapath_reset) begin
      header_pending_q <= 1'b0;
    end else if (header_valid) begin
      header_pending_q <= 1'b1;
    end else if ((header_grant & header_request) != '0) begin
      header_pending_q <= 1'b0;
    end
  end

  for (genvar s = 0; s < STRIP_COUNT; s++) begin : g_header_request
    assign header_request[s] = header_pending_q && s == HEADER_STRIP;
  end

  assign header_address = {header_bank, header_channel, HEADER_WORD};
  assign header_data = {4'h0, header_block_count, header_start_epoch, header_start_phase};

  // pending channels
  always_comb begin
    lowest = 4'd0;
    for (int c = 15; c >= 0; c--) begin
      if (pending_q[c]) begin
        lowest = 4'(c);
      end
    end
  end

  assign select = state_q == IDLE && pending_q != 16'h0 && settle_q == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 16'h0;
      pending_bank_q <= 16'h0;
      settle_q <= 4'd0;
    end else if (datapath_reset) begin
      pending_q <= 16'h0;
      settle_q <= 4'd0;
    end else begin
      if (flip_valid) begin
        pending_bank_q[flip_channel] <= flip_bank;
        settle_q <= SETTLE_CYCLES;
      end else if (settle_q != 4'd0) begin
        settle_q <= settle_q - 4'd1;
      end
      for (int c = 0; c < 16; c++) begin
        if (flip_valid && flip_channel == 4'(c)) begin
          pending_q[c] <= 1'b1;
        end else if (finished && channel_q == 4'(c)) begin
          pending_q[c] <= 1'b0;
        end
      end
    end
  end

  assign dump_pending = pending_q;

  always_ff @(posedge clk) begin
    if (select) begin
      channel_q <= lowest;
      bank_q <= pending_bank_q[lowest];
    end
  end

  // strip reads, one at a time
  assign read_idle = !read_request_q && !read_wait_q;
  assign read_granted = read_request_q && dump_grant[read_strip_q];
  assign read_done = read_wait_q && dump_valid[read_strip_q];
  assign read_value = strip_data[read_strip_q][59:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request_q <= 1'b0;
      read_wait_q <= 1'b0;
      read_strip_q <= 3'd0;
      read_word_q <= 3'd0;
    end else if (datapath_reset) begin
      read_request_q <= 1'b0;
      read_wait_q <= 1'b0;
    end else if (select) begin
      read_request_q <= 1'b1;
      read_strip_q <= 3'(HEADER_STRIP);
      read_word_q <= HEADER_WORD;
    end else if (read_issue) begin
      read_request_q <= 1'b1;
      read_strip_q <= tap_strip_q;
      read_word_q <= tap_word_q;
    end else if (read_granted) begin
      read_request_q <= 1'b0;
      read_wait_q <= 1'b1;
    end else if (read_done) begin
      read_wait_q <= 1'b0;
    end
  end

  for (genvar s = 0; s < STRIP_COUNT; s++) begin : g_request
    assign dump_request[s] = read_request_q && read_strip_q == 3'(s);
  end

  assign dump_address = {bank_q, channel_q, read_word_q};

  // Tap reads wait for the metric unit in the metric pass, and for a free tap
  // buffer in the record pass.
  always_comb begin
    case (state_q)
      METRICS: read_issue = read_idle && metric_tap_ready && tap_q <= LAST_METRIC_TAP;
      RECORD:  read_issue = read_idle && tap_count_q != 3'(TAP_BUFFERS) && tap_q <= LAST_TAP;
      default: read_issue = 1'b0;
    endcase
  end

  // tap t lives in strip t % 6, word t / 6
  assign tap_restart = select || (state_q == FLAGS && flags_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_q <= 5'd0;
      tap_strip_q <= 3'd0;
      tap_word_q <= 3'd0;
    end else if (tap_restart) begin
      tap_q <= 5'd0;
      tap_strip_q <= 3'd0;
      tap_word_q <= 3'd0;
    end else if (read_issue) begin
      tap_q <= tap_q + 5'd1;
      if (tap_strip_q == 3'(STRIP_COUNT - 1)) begin
        tap_strip_q <= 3'd0;
        tap_word_q <= tap_word_q + 3'd1;
      end else begin
        tap_strip_q <= tap_strip_q + 3'd1;
      end
    end
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else if (datapath_reset) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (select) begin
            state_q <= HEADER;
          end
        end

        HEADER: begin
          if (read_done) begin
            state_q <= METRICS;
          end
        end

        METRICS: begin
          if (read_done && tap_q > LAST_METRIC_TAP) begin
            state_q <= FLAGS;
          end
        end

        FLAGS: begin
          if (flags_valid) begin
            state_q <= RECORD;
          end
        end

        // RECORD
        default: begin
          if (epoch_ready && word_last_q) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // The bank is free once its last tap has been read, while the record still goes out.
  assign finished = state_q == RECORD && read_done && tap_q > LAST_TAP;

  // metrics
  assign metric_start = select;
  assign metric_tap_valid = state_q == METRICS && read_done;

  metric_unit u_metric (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .start         (metric_start),
    .tap_valid     (metric_tap_valid),
    .tap_i         (read_value[47:24]),
    .tap_q         (read_value[23:0]),
    .diff_fraction (diff_fraction),
    .sum_fraction  (sum_fraction),
    .tap_ready     (metric_tap_ready),
    .flags_valid   (flags_valid),
    .flags         (flags)
  );

  // record fields
  assign header_load = state_q == HEADER && read_done;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    block_count_q <= read_value[59:48];
    start_epoch_q <= read_value[47:32];
    start_phase_q <= read_value[31:0];
  end

  clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (tap_restart),
    .test_enable (scan_enable),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    flags_q <= flags;
  end

  assign tap_load = state_q == RECORD && read_done;
  assign tap_unload = word_load && in_taps_q && part_q == 2'd2;

  for (genvar b = 0; b < 4; b++) begin : g_tap_buffer
    if (b < TAP_BUFFERS) begin : g_used
      logic [47:0] value_q;

      clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (tap_load && tap_tail_q == 2'(b)),
        .test_enable (scan_enable),
        .gated_clk   (tap_clk[b])
      );

      always_ff @(posedge tap_clk[b]) begin
        value_q <= read_value[47:0];
      end

      assign tap_buffer_q[b] = value_q;
    end else begin : g_unused
      assign tap_buffer_q[b] = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_head_q <= 2'd0;
      tap_tail_q <= 2'd0;
      tap_count_q <= 3'd0;
    end else if (datapath_reset || state_q != RECORD) begin
      tap_head_q <= 2'd0;
      tap_tail_q <= 2'd0;
      tap_count_q <= 3'd0;
    end else begin
      if (tap_load) begin
        tap_tail_q <= tap_tail_q == 2'(TAP_BUFFERS - 1) ? 2'd0 : tap_tail_q + 2'd1;
      end
      if (tap_unload) begin
        tap_head_q <= tap_head_q == 2'(TAP_BUFFERS - 1) ? 2'd0 : tap_head_q + 2'd1;
      end
      tap_count_q <= tap_count_q + 3'(tap_load) - 3'(tap_unload);
    end
  end

  assign tap_value = tap_buffer_q[tap_head_q];

  // record words
  always_comb begin
    next_last = 1'b0;
    if (!in_taps_q) begin
      word_available = 1'b1;
      case (field_q)
        3'd0:    next_word = {4'h1, channel_q, 8'(TAP_COUNT)};
        3'd1:    next_word = start_epoch_q;
        3'd2:    next_word = {4'h0, block_count_q};
        3'd3:    next_word = start_phase_q[31:16];
        3'd4:    next_word = start_phase_q[15:0];
        default: next_word = flags_q;
      endcase
    end else begin
      word_available = tap_count_q != 3'd0;
      case (part_q)
        2'd0:    next_word = tap_value[47:32];
        2'd1:    next_word = tap_value[31:16];
        default: begin
          next_word = tap_value[15:0];
          next_last = sent_tap_q == LAST_TAP;
        end
      endcase
    end
  end

  // The record starts once the tap buffers are full, so that it never waits
  // for a tap once it has begun.
  assign record_start = field_q == 3'd0 && !in_taps_q;
  assign word_free = !word_valid_q || epoch_ready;
  assign word_load = state_q == RECORD && !loaded_last_q && word_free && word_available
                   && !(record_start && tap_count_q != 3'(TAP_BUFFERS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_q <= 3'd0;
      in_taps_q <= 1'b0;
      part_q <= 2'd0;
      sent_tap_q <= 5'd0;
      loaded_last_q <= 1'b0;
      word_valid_q <= 1'b0;
      word_last_q <= 1'b0;
    end else if (datapath_reset || state_q != RECORD) begin
      field_q <= 3'd0;
      in_taps_q <= 1'b0;
      part_q <= 2'd0;
      sent_tap_q <= 5'd0;
      loaded_last_q <= 1'b0;
      word_valid_q <= 1'b0;
      word_last_q <= 1'b0;
    end else begin
      if (word_load) begin
        word_valid_q <= 1'b1;
        word_last_q <= next_last;
        loaded_last_q <= next_last;
        if (!in_taps_q) begin
          field_q <= field_q + 3'd1;
          in_taps_q <= field_q == 3'd5;
        end else if (part_q == 2'd2) begin
          part_q <= 2'd0;
          sent_tap_q <= sent_tap_q + 5'd1;
        end else begin
          part_q <= part_q + 2'd1;
        end
      end else if (epoch_ready) begin
        word_valid_q <= 1'b0;
        word_last_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      word_q <= next_word;
    end
  end

  assign epoch_valid = word_valid_q;
  assign epoch_word = word_q;
  assign epoch_last = word_last_q;

endmodule
