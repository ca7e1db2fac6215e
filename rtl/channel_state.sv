// Channel state: the 64x64 state macro with four words per channel. For each
// slot we read the channel's four words ahead of time and hand them to the
// datapath in one cycle, keep word 3 (bank and integration) until the datapath
// returns the state after the block, then write the four words back in the
// cycles that the reads leave free. The write-back also updates the integration
// (block count, epoch and bank flip), merges ring writes, and gives the
// time-mark snapshot. Ring accesses that need no merge use free port cycles.
module channel_state #(
  parameter int STATE_LATENCY = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        datapath_reset,
  input  logic        scan_enable,
  input  logic [15:0] channel_enable,

  // sequencer
  input  logic        prefetch_valid,
  input  logic [3:0]  prefetch_channel,
  input  logic        prefetch_cancel,
  input  logic        block_start,
  input  logic [31:0] block_index,
  input  logic        sequencer_busy,
  input  logic        slot_start,
  input  logic [3:0]  slot_channel,

  // state to the datapath
  output logic        state_in_valid,
  output logic [3:0]  state_in_channel,
  output logic        state_in_active,
  output logic        state_in_bank,
  output logic        state_in_first,
  output logic [31:0] state_in_carrier_phase,
  output logic [31:0] state_in_carrier_freq,
  output logic [31:0] state_in_code_frac,
  output logic [31:0] state_in_code_rate,
  output logic [9:0]  state_in_g1,
  output logic [9:0]  state_in_g2,
  output logic [3:0]  state_in_window,
  output logic [9:0]  state_in_chip_count,
  output logic [15:0] state_in_epoch_count,

  // state after the block
  input  logic        state_out_valid,
  input  logic [3:0]  state_out_channel,
  input  logic [31:0] state_out_carrier_phase,
  input  logic [31:0] state_out_code_frac,
  input  logic [9:0]  state_out_g1,
  input  logic [9:0]  state_out_g2,
  input  logic [3:0]  state_out_window,
  input  logic [9:0]  state_out_chip_count,
  input  logic [15:0] state_out_epoch_count,
  input  logic        state_out_epoch_seen,

  // pre-sum bus
  input  logic        presum_valid,
  input  logic [3:0]  presum_channel,
  input  logic        presum_bank,

  // integration hand-over
  output logic        flip_valid,
  output logic [3:0]  flip_channel,
  output logic        flip_bank,
  output logic        header_valid,
  output logic [3:0]  header_channel,
  output logic        header_bank,
  output logic [11:0] header_block_count,
  output logic [31:0] header_start_phase,
  output logic [15:0] header_start_epoch,
  input  logic [15:0] dump_pending,

  // ring access
  input  logic        state_request,
  input  logic        state_write,
  input  logic [3:0]  state_channel,
  input  logic [1:0]  state_word,
  input  logic        state_half,
  input  logic [31:0] state_wdata,
  output logic        state_done,
  output logic [31:0] state_rdata,

  // time-mark snapshot
  input  logic        mark_event,
  input  logic [15:0] mark_mask,
  output logic        snapshot_valid,
  output logic [3:0]  snapshot_channel,
  output logic        snapshot_taken,
  output logic [31:0] snapshot_carrier_phase,
  output logic [31:0] snapshot_code_phase,
  output logic [15:0] snapshot_epoch,
  output logic [31:0] snapshot_reference,
  output logic        snapshot_done,

  // memory BIST
  input  logic        mbist_en,
  input  logic        mbist_men,
  input  logic        mbist_wen,
  input  logic        mbist_ren,
  input  logic [5:0]  mbist_addr,
  input  logic [63:0] mbist_din,
  input  logic [63:0] mbist_bm,
  output logic [63:0] mbist_rdata
);

  // word 3 as stored, bits 62:0
  typedef struct packed {
    logic [15:0] start_epoch;
    logic [31:0] start_phase;
    logic [11:0] block_count;
    logic        epoch_pending;
    logic        first_block;
    logic        bank;
  } integration_t;

  // An entry holds a fetched channel's word 3 until its state comes back. A
  // fetch every 8 cycles and STATE_LATENCY + 8 cycles from the fetch's word 3
  // to the return give the number of entries alive at once.
  localparam int ENTRY_BITS = STATE_LATENCY <= 8 ? 1 : 2;
  localparam int ENTRIES = 1 << ENTRY_BITS;

  // fetch
  logic                  fetch_read;
  logic [5:0]            fetch_address;
  logic                  fetch_active_q;
  logic [1:0]            fetch_word_q;
  logic [3:0]            fetch_channel_q;
  logic                  fetch_enabled_q;
  logic [5:1]            fetch_stage_q;
  logic [2:0]            hold_clk;
  logic [63:0]           hold_word0_q;
  logic [63:0]           hold_word1_q;
  logic [49:0]           hold_word2_q;
  integration_t          fetched;
  logic                  fetch_new;
  logic [15:0]           started_q;

  // entries
  logic [ENTRIES-1:0]    entry_valid_q;
  logic [ENTRIES-1:0]    entry_clk;
  logic [3:0]            entry_channel_q [ENTRIES];
  logic                  entry_new_q [ENTRIES];
  integration_t          entry_q [ENTRIES];
  logic [ENTRY_BITS-1:0] fetch_slot;
  logic [ENTRY_BITS-1:0] return_slot;
  logic [ENTRY_BITS-1:0] start_slot;
  logic                  entry_load;
  logic                  cancel_first;

  // write-back
  logic                  capture;
  integration_t          returned;
  logic                  pending_now;
  logic [11:0]           count_now;
  logic                  flip;
  integration_t          updated;
  logic                  writeback_clk;
  logic                  writeback_valid_q;
  logic [1:0]            writeback_word_q;
  logic [3:0]            writeback_channel_q;
  logic [31:0]           writeback_phase_q;
  logic [31:0]           writeback_frac_q;
  logic [49:0]           writeback_code_q;
  integration_t          writeback_integration_q;
  logic                  writeback_write;
  logic [63:0]           computed_data;
  logic [63:0]           computed_mask;
  logic                  merge;
  logic [63:0]           ring_mask;
  logic [63:0]           writeback_data;
  logic [63:0]           writeback_mask;

  // hand-over
  logic [15:0]           flip_armed_q;
  logic                  header_clk;
  logic                  header_valid_q;
  logic [3:0]            header_channel_q;
  logic                  header_bank_q;
  logic [11:0]           header_block_count_q;
  logic [31:0]           header_start_phase_q;
  logic [15:0]           header_start_epoch_q;

  // ring access
  logic                  ring_pending;
  logic                  ring_served_q;
  logic                  in_flight;
  logic                  direct_allowed;
  logic                  port_free;
  logic                  direct_write;
  logic                  ring_read;
  logic                  write_done_q;
  logic [1:0]            read_pipe_q;
  logic                  read_half_q;

  // snapshot
  logic                  mark_armed_q;
  logic                  tagging_q;
  logic [15:0]           snapshot_mask_q;
  logic [31:0]           reference_q;
  logic                  slot_active;
  logic [STATE_LATENCY-1:0] slot_pipe_q;
  logic [STATE_LATENCY-1:0] tag_pipe_q;
  logic [STATE_LATENCY-1:0] active_pipe_q;
  logic                  slot_end;
  logic [3:0]            snapshot_channel_q;
  logic                  snapshot_valid_q;
  logic                  snapshot_taken_q;
  logic                  snapshot_last_q;
  logic                  snapshot_done_q;

  // macro port
  logic                  macro_men;
  logic                  macro_wen;
  logic                  macro_ren;
  logic [5:0]            macro_addr;
  logic [63:0]           macro_din;
  logic [63:0]           macro_bm;
  logic [63:0]           macro_dout;
  logic [63:0]           read_data_q;

  // fetch
  // Word w of a fetch is read in cycle w after prefetch_valid and reaches the
  // pin register two cycles later; state_in_valid comes with word 3 there.
  assign fetch_read = (prefetch_valid && channel_enable[prefetch_channel]) || fetch_active_q;
  assign fetch_address = prefetch_valid ? {prefetch_channel, 2'd0} : {fetch_channel_q, fetch_word_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active_q <= 1'b0;
      fetch_word_q <= 2'd0;
      fetch_channel_q <= 4'd0;
      fetch_enabled_q <= 1'b0;
      fetch_stage_q <= '0;
    end else if (datapath_reset || prefetch_cancel) begin
      fetch_active_q <= 1'b0;
      fetch_word_q <= 2'd0;
      fetch_stage_q <= '0;
    end else begin
      fetch_stage_q <= {fetch_stage_q[4:1], prefetch_valid};
      if (prefetch_valid) begin
        fetch_active_q <= channel_enable[prefetch_channel];
        fetch_word_q <= 2'd1;
        fetch_channel_q <= prefetch_channel;
        fetch_enabled_q <= channel_enable[prefetch_channel];
      end else if (fetch_active_q) begin
        fetch_active_q <= fetch_word_q != 2'd3;
        fetch_word_q <= fetch_word_q + 2'd1;
      end
    end
  end

  // holding registers for words 0 to 2
  for (genvar w = 0; w < 3; w++) begin : g_hold_gate
    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (fetch_stage_q[w + 2]),
      .test_enable (scan_enable),
      .gated_clk   (hold_clk[w])
    );
  end

  always_ff @(posedge hold_clk[0]) begin
    hold_word0_q <= read_data_q;
  end

  always_ff @(posedge hold_clk[1]) begin
    hold_word1_q <= read_data_q;
  end

  always_ff @(posedge hold_clk[2]) begin
    hold_word2_q <= read_data_q[49:0];
  end

  // A channel starts a new integration on its first block after it was enabled
  // or after the datapath reset; only the bank is kept from word 3. Every first
  // block takes its start phase and epoch from the state it begins with.
  assign fetch_new = !started_q[fetch_channel_q];

  always_comb begin
    fetched = integration_t'(read_data_q[62:0]);
    if (fetch_new) begin
      fetched.first_block = 1'b1;
      fetched.epoch_pending = 1'b0;
      fetched.block_count = 12'd0;
    end
    if (fetched.first_block) begin
      fetched.start_phase = {hold_word2_q[33:24], hold_word1_q[31:10]};
      fetched.start_epoch = hold_word2_q[49:34];
    end
  end

  assign state_in_valid = fetch_stage_q[5];
  assign state_in_channel = fetch_channel_q;
  assign state_in_active = fetch_enabled_q;
  assign state_in_bank = fetched.bank;
  assign state_in_first = fetched.first_block;
  assign state_in_carrier_phase = hold_word0_q[31:0];
  assign state_in_carrier_freq = hold_word0_q[63:32];
  assign state_in_code_frac = hold_word1_q[31:0];
  assign state_in_code_rate = hold_word1_q[63:32];
  assign state_in_g1 = hold_word2_q[9:0];
  assign state_in_g2 = hold_word2_q[19:10];
  assign state_in_window = hold_word2_q[23:20];
  assign state_in_chip_count = hold_word2_q[33:24];
  assign state_in_epoch_count = hold_word2_q[49:34];

  // entries
  assign entry_load = fetch_stage_q[5] && fetch_enabled_q;
  assign fetch_slot = fetch_channel_q[ENTRY_BITS-1:0];
  assign return_slot = state_out_channel[ENTRY_BITS-1:0];
  assign start_slot = slot_channel[ENTRY_BITS-1:0];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load && fetch_slot == ENTRY_BITS'(e)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk[e])
    );

    logic [3:0]   channel_q;
    logic         new_q;
    integration_t integration_q;

    always_ff @(posedge entry_clk[e]) begin
      channel_q <= fetch_channel_q;
      new_q <= fetch_new;
      integration_q <= fetched;
    end

    assign entry_channel_q[e] = channel_q;
    assign entry_new_q[e] = new_q;
    assign entry_q[e] = integration_q;
  end

  // A cancelled block start drops channel 0, whose fetch has completed, and
  // gives it back its new integration. The datapath still returns its state,
  // which finds no entry, but forms no pre-sums since the slot never starts.
  assign cancel_first = prefetch_cancel && entry_valid_q[0] && entry_channel_q[0] == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else if (datapath_reset) begin
      entry_valid_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_load && fetch_slot == ENTRY_BITS'(e)) begin
          entry_valid_q[e] <= 1'b1;
        end else if (capture && return_slot == ENTRY_BITS'(e)) begin
          entry_valid_q[e] <= 1'b0;
        end else if (cancel_first && e == 0) begin
          entry_valid_q[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 16'h0;
    end else if (datapath_reset) begin
      started_q <= 16'h0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (!channel_enable[c]) begin
          started_q[c] <= 1'b0;
        end else if (entry_load && fetch_channel_q == 4'(c)) begin
          started_q[c] <= 1'b1;
        end else if (cancel_first && c == 0 && entry_new_q[0]) begin
          started_q[c] <= 1'b0;
        end
      end
    end
  end

  // integration update
  // The bank flips at the end of the block in which the epoch came, or at a
  // later block end, once the dump has finished reading the other bank.
  assign capture = state_out_valid && entry_valid_q[return_slot]
                 && entry_channel_q[return_slot] == state_out_channel;
  assign returned = entry_q[return_slot];
  assign pending_now = returned.epoch_pending || state_out_epoch_seen;
  assign count_now = returned.block_count + 12'd1;
  assign flip = pending_now && !dump_pending[state_out_channel] && channel_enable[state_out_channel];

  always_comb begin
    updated = returned;
    updated.first_block = 1'b0;
    updated.epoch_pending = pending_now;
    updated.block_count = count_now;
    if (flip) begin
      updated.bank = !returned.bank;
      updated.first_block = 1'b1;
      updated.epoch_pending = 1'b0;
      updated.block_count = 12'd0;
      updated.start_phase = {state_out_chip_count, state_out_code_frac[31:10]};
      updated.start_epoch = state_out_epoch_count;
    end
  end

  // write-back register
  clock_gate u_writeback_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_enable),
    .gated_clk   (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_channel_q <= state_out_channel;
    writeback_phase_q <= state_out_carrier_phase;
    writeback_frac_q <= state_out_code_frac;
    writeback_code_q <= {state_out_epoch_count, state_out_chip_count, state_out_window, state_out_g2, state_out_g1};
    writeback_integration_q <= updated;
  end

  // The reads take four port cycles of every eight, so the last of the four
  // writes comes at the latest in the cycle of the next channel's capture.
  assign writeback_write = writeback_valid_q && !fetch_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_valid_q <= 1'b0;
      writeback_word_q <= 2'd0;
    end else if (datapath_reset) begin
      writeback_valid_q <= 1'b0;
      writeback_word_q <= 2'd0;
    end else if (capture) begin
      writeback_valid_q <= 1'b1;
      writeback_word_q <= 2'd0;
    end else if (writeback_write) begin
      writeback_valid_q <= writeback_word_q != 2'd3;
      writeback_word_q <= writeback_word_q + 2'd1;
    end
  end

  // Words 0 and 1 write only their low half and keep carrier_freq and code_rate.
  always_comb begin
    case (writeback_word_q)
      2'd0: begin
        computed_data = {32'h0, writeback_phase_q};
        computed_mask = {32'h0, 32'hFFFF_FFFF};
      end
      2'd1: begin
        computed_data = {32'h0, writeback_frac_q};
        computed_mask = {32'h0, 32'hFFFF_FFFF};
      end
      2'd2: begin
        computed_data = {14'h0, writeback_code_q};
        computed_mask = {64{1'b1}};
      end
      default: begin
        computed_data = {1'b0, writeback_integration_q};
        computed_mask = {64{1'b1}};
      end
    endcase
  end

  // ring write merged into the write-back
  assign ring_mask = state_half ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
  assign merge = writeback_write && ring_pending && state_write
               && state_channel == writeback_channel_q && state_word == writeback_word_q;
  assign writeback_data = merge ? (computed_data & ~ring_mask) | ({state_wdata, state_wdata} & ring_mask)
                                : computed_data;
  assign writeback_mask = merge ? computed_mask | ring_mask : computed_mask;

  // hand-over
  // The flip is decided at the state return and announced with the pre-sums of
  // the same block, whose write-back is the bank's last.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip_armed_q <= 16'h0;
    end else if (datapath_reset) begin
      flip_armed_q <= 16'h0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (capture && flip && state_out_channel == 4'(c)) begin
          flip_armed_q[c] <= 1'b1;
        end else if (presum_valid && presum_channel == 4'(c)) begin
          flip_armed_q[c] <= 1'b0;
        end
      end
    end
  end

  assign flip_valid = presum_valid && flip_armed_q[presum_channel];
  assign flip_channel = presum_channel;
  assign flip_bank = presum_bank;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (capture && flip),
    .test_enable (scan_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_channel_q <= state_out_channel;
    header_bank_q <= returned.bank;
    header_block_count_q <= count_now;
    header_start_phase_q <= returned.start_phase;
    header_start_epoch_q <= returned.start_epoch;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid_q <= 1'b0;
    end else begin
      header_valid_q <= capture && flip && !datapath_reset;
    end
  end

  assign header_valid = header_valid_q;
  assign header_channel = header_channel_q;
  assign header_bank = header_bank_q;
  assign header_block_count = header_block_count_q;
  assign header_start_phase = header_start_phase_q;
  assign header_start_epoch = header_start_epoch_q;

  // ring access
  // A write goes straight into the memory unless the channel is in flight, or
  // it is enabled while blocks run; it then waits for its write-back.
  assign ring_pending = state_request && !ring_served_q;

  always_comb begin
    in_flight = (fetch_active_q || fetch_stage_q[5:1] != '0) && fetch_enabled_q
              && fetch_channel_q == state_channel;
    in_flight = in_flight || (writeback_valid_q && writeback_channel_q == state_channel);
    for (int e = 0; e < ENTRIES; e++) begin
      in_flight = in_flight || (entry_valid_q[e] && entry_channel_q[e] == state_channel);
    end
  end

  assign direct_allowed = !in_flight && (datapath_reset || !channel_enable[state_channel] || !sequencer_busy);
  assign port_free = !fetch_read && !writeback_valid_q;
  assign direct_write = ring_pending && state_write && direct_allowed && port_free;
  assign ring_read = ring_pending && !state_write && port_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_served_q <= 1'b0;
      write_done_q <= 1'b0;
      read_pipe_q <= 2'b00;
      read_half_q <= 1'b0;
    end else begin
      if (!state_request) begin
        ring_served_q <= 1'b0;
      end else if (direct_write || ring_read || merge) begin
        ring_served_q <= 1'b1;
      end
      write_done_q <= direct_write || merge;
      read_pipe_q <= {read_pipe_q[0], ring_read};
      if (ring_read) begin
        read_half_q <= state_half;
      end
    end
  end

  assign state_done = write_done_q || read_pipe_q[1];
  assign state_rdata = read_half_q ? read_data_q[63:32] : read_data_q[31:0];

  // macro port: fetch reads first, then write-back, then the ring
  assign macro_men = fetch_read || writeback_write || direct_write || ring_read;
  assign macro_wen = writeback_write || direct_write;
  assign macro_ren = fetch_read || ring_read;

  always_comb begin
    if (fetch_read) begin
      macro_addr = fetch_address;
    end else if (writeback_valid_q) begin
      macro_addr = {writeback_channel_q, writeback_word_q};
    end else begin
      macro_addr = {state_channel, state_word};
    end
  end

  assign macro_din = writeback_valid_q ? writeback_data : {state_wdata, state_wdata};
  assign macro_bm = writeback_valid_q ? writeback_mask : ring_mask;

  sram_sp_64x64 u_ram (
    .clk       (clk),
    .men       (macro_men),
    .wen       (macro_wen),
    .ren       (macro_ren),
    .addr      (macro_addr),
    .din       (macro_din),
    .bm        (macro_bm),
    .dout      (macro_dout),
    .bist_clk  (clk),
    .bist_en   (mbist_en),
    .bist_men  (mbist_men),
    .bist_wen  (mbist_wen),
    .bist_ren  (mbist_ren),
    .bist_addr (mbist_addr),
    .bist_din  (mbist_din),
    .bist_bm   (mbist_bm)
  );

  // pin register
  always_ff @(posedge clk) begin
    read_data_q <= macro_dout;
  end

  assign mbist_rdata = read_data_q;

  // time-mark snapshot
  // A mark selects the first block that starts in a later cycle, even with an
  // empty mask, since the record refers to that block. Each slot of the block
  // is followed STATE_LATENCY cycles on to its state return, where the channels
  // of the mask are reported in order, returned or not.
  assign slot_active = entry_valid_q[start_slot] && entry_channel_q[start_slot] == slot_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_armed_q <= 1'b0;
      tagging_q <= 1'b0;
      snapshot_mask_q <= 16'h0;
    end else if (datapath_reset) begin
      mark_armed_q <= 1'b0;
      tagging_q <= 1'b0;
      snapshot_mask_q <= 16'h0;
    end else begin
      if (mark_event) begin
        mark_armed_q <= 1'b1;
        snapshot_mask_q <= mark_mask;
      end else if (block_start && mark_armed_q) begin
        mark_armed_q <= 1'b0;
        tagging_q <= 1'b1;
      end else if (slot_start && slot_channel == 4'd15) begin
        tagging_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start && mark_armed_q) begin
      reference_q <= block_index + 32'd64;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pipe_q <= '0;
      tag_pipe_q <= '0;
      active_pipe_q <= '0;
    end else if (datapath_reset) begin
      slot_pipe_q <= '0;
      tag_pipe_q <= '0;
      active_pipe_q <= '0;
    end else begin
      slot_pipe_q <= STATE_LATENCY'({slot_pipe_q, slot_start});
      tag_pipe_q <= STATE_LATENCY'({tag_pipe_q, slot_start && tagging_q});
      active_pipe_q <= STATE_LATENCY'({active_pipe_q, slot_start && slot_active});
    end
  end

  assign slot_end = tag_pipe_q[STATE_LATENCY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_channel_q <= 4'd0;
      snapshot_valid_q <= 1'b0;
      snapshot_taken_q <= 1'b0;
      snapshot_last_q <= 1'b0;
      snapshot_done_q <= 1'b0;
    end else if (datapath_reset) begin
      snapshot_channel_q <= 4'd0;
      snapshot_valid_q <= 1'b0;
      snapshot_taken_q <= 1'b0;
      snapshot_last_q <= 1'b0;
      snapshot_done_q <= 1'b0;
    end else begin
      snapshot_valid_q <= slot_end && snapshot_mask_q[snapshot_channel_q];
      snapshot_taken_q <= active_pipe_q[STATE_LATENCY-1];
      snapshot_last_q <= slot_end && snapshot_channel_q == 4'd15;
      snapshot_done_q <= snapshot_last_q;
      if (slot_end) begin
        snapshot_channel_q <= snapshot_channel_q + 4'd1;
      end
    end
  end

  assign snapshot_valid = snapshot_valid_q;
  assign snapshot_channel = snapshot_channel_q - 4'd1;
  assign snapshot_taken = snapshot_taken_q;
  assign snapshot_carrier_phase = writeback_phase_q;
  assign snapshot_code_phase = {writeback_code_q[33:24], writeback_frac_q[31:10]};
  assign snapshot_epoch = writeback_code_q[49:34];
  assign snapshot_reference = reference_q;
  assign snapshot_done = snapshot_done_q;

  // the datapath returns the state of every active slot exactly on time
  always_ff @(posedge clk) begin
    if (!datapath_reset) begin
      assert (!(slot_pipe_q[STATE_LATENCY-1] && active_pipe_q[STATE_LATENCY-1]) || capture);
      assert (!capture || !writeback_valid_q || (writeback_write && writeback_word_q == 2'd3));
    end
  end

endmodule
