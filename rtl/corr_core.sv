// Correlator core: sample capture and buffer, sequencer, channel state, the
// channel datapath, the accumulator strips, the epoch dump, the register ring,
// the result port and the test units. The core domain runs on core_clk with
// rst_n used directly; the ADC, ring and TAP domains get their clock through a
// test clock select and their reset through a reset synchronizer.
module corr_core
  import corr_pkg::*;
(
  input  logic       core_clk,
  input  logic       adc_clk,
  input  logic       ring_clk,
  input  logic       tck,
  input  logic       rst_n,
  input  logic       trst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  // the scan chains are stitched into the netlist later
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0] adc_i,
  input  logic [3:0] adc_q,
  input  logic       time_mark,
  input  logic       ring_sync_in,
  input  logic       ring_data_in,
  input  logic       tms,
  input  logic       tdi,
  output logic [3:0] res_data,
  output logic       res_frame,
  output logic       res_clk,
  output logic       ring_sync_out,
  output logic       ring_data_out,
  output logic       tdo,
  output logic [1:0] scan_out
);

  localparam int STATE_LATENCY = 7;

  // clocks and resets
  logic capture_clk;
  logic capture_arst_n;
  logic capture_rst_n;
  logic ring_port_clk;
  logic ring_rst_n;
  logic tap_clk;
  logic tap_rst_n;

  // configuration
  logic        capture_reset;
  logic        datapath_reset;
  logic [15:0] channel_enable;
  logic [31:0] aid_center;
  logic [15:0] aid_gain;
  logic [1:0]  strobe_mode;
  logic signed [7:0] strobe_start [3];
  logic [5:0]  strobe_width [3];
  logic        strobe_negative [3];
  logic [7:0]  diff_fraction;
  logic [7:0]  sum_fraction;
  logic [3:0]  tap_offset_index [NUM_TAPS];
  logic        status_request;
  logic [3:0]  status_value;

  // register ring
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

  // sample buffer
  logic        block_ready;
  logic [31:0] block_index;
  logic        block_take;
  logic        read_enable;
  logic [2:0]  read_word;
  logic        block_done;
  logic [63:0] sample_word;
  logic [31:0] sample_count;
  logic        overrun_event;

  // sequencer
  logic        prefetch_valid;
  logic [3:0]  prefetch_channel;
  logic        prefetch_cancel;
  logic        block_start;
  logic        sequencer_busy;
  logic        slot_start;
  logic [3:0]  slot_channel;
  logic [31:0] last_block_index;

  // state to and from the datapath
  logic        state_in_valid;
  logic [3:0]  state_in_channel;
  logic        state_in_active;
  logic        state_in_bank;
  logic        state_in_first;
  logic [31:0] state_in_carrier_phase;
  logic [31:0] state_in_carrier_freq;
  logic [31:0] state_in_code_frac;
  logic [31:0] state_in_code_rate;
  logic [9:0]  state_in_g1;
  logic [9:0]  state_in_g2;
  logic [3:0]  state_in_window;
  logic [9:0]  state_in_chip_count;
  logic [15:0] state_in_epoch_count;
  logic        state_out_valid;
  logic [3:0]  state_out_channel;
  logic [31:0] state_out_carrier_phase;
  logic [31:0] state_out_code_frac;
  logic [9:0]  state_out_g1;
  logic [9:0]  state_out_g2;
  logic [3:0]  state_out_window;
  logic [9:0]  state_out_chip_count;
  logic [15:0] state_out_epoch_count;
  logic        state_out_epoch_seen;

  // channel datapath
  logic                         phase_load;
  logic                         phase_store;
  logic                         code_load;
  logic                         code_store;
  logic                         slot_active;
  logic                         chip_advance;
  logic [31:0]                  incoming_freq;
  logic [4:0]                   lane_phase [LANE_COUNT];
  logic [6:0]                   lane_position [LANE_COUNT];
  logic [3:0]                   lane_window;
  logic                         done_bank;
  logic                         done_first;
  logic signed [MIX_WIDTH-1:0]  mixed_i [LANE_COUNT];
  logic signed [MIX_WIDTH-1:0]  mixed_q [LANE_COUNT];
  logic signed [MIX_WIDTH-1:0]  negated_i [LANE_COUNT];
  logic signed [MIX_WIDTH-1:0]  negated_q [LANE_COUNT];
  logic [LANE_COUNT-1:0]        tap_negative [NUM_TAPS];
  logic [LANE_COUNT-1:0]        strobe_enable;
  logic [LANE_COUNT-1:0]        strobe_lane_negative;
  logic signed [TREE_WIDTH-1:0] tree_i [TAP_COUNT];
  logic signed [TREE_WIDTH-1:0] tree_q [TAP_COUNT];

  // pre-sum bus
  logic        presum_valid;
  logic [3:0]  presum_channel;
  logic        presum_bank;
  logic        presum_first;
  presum_t     presum_i [TAP_COUNT];
  presum_t     presum_q [TAP_COUNT];

  // integration hand-over and dump
  logic                         flip_valid;
  logic [3:0]                   flip_channel;
  logic                         flip_bank;
  logic                         header_valid;
  logic [3:0]                   header_channel;
  logic                         header_bank;
  logic [11:0]                  header_block_count;
  logic [31:0]                  header_start_phase;
  logic [15:0]                  header_start_epoch;
  logic [15:0]                  dump_pending;
  logic [STRIP_COUNT-1:0]       header_request;
  logic [7:0]                   header_address;
  logic [63:0]                  header_data;
  logic [STRIP_COUNT-1:0]       header_grant;
  logic [STRIP_COUNT-1:0]       dump_request;
  logic [7:0]                   dump_address;
  logic [STRIP_COUNT-1:0]       dump_grant;
  logic [STRIP_COUNT-1:0]       dump_valid;
  logic [STRIP_COUNT-1:0][63:0] strip_data;

  // time mark
  logic [1:0]  phase;
  logic [31:0] core_cycle;
  logic        mark_event;
  logic [15:0] mark_mask;
  logic        mark_dropped_event;
  logic        snapshot_valid;
  logic [3:0]  snapshot_channel;
  logic        snapshot_taken;
  logic [31:0] snapshot_carrier_phase;
  logic [31:0] snapshot_code_phase;
  logic [15:0] snapshot_epoch;
  logic [31:0] snapshot_reference;
  logic        snapshot_done;

  // result records
  logic        mark_valid;
  logic [15:0] mark_word;
  logic        mark_last;
  logic        mark_ready;
  logic        epoch_valid;
  logic [15:0] epoch_word;
  logic        epoch_last;
  logic        epoch_ready;

  // memory BIST
  logic        mbist_request;
  logic [8:0]  mbist_mask;
  logic        mbist_acknowledge;
  logic [11:0] mbist_status;
  logic [8:0]  collar_fail;
  logic        bist_enable;
  logic [8:0]  collar_select;
  logic        clear_fail;
  logic        command_valid;
  logic        command_write;
  logic        command_port_b;
  logic [7:0]  command_address;
  logic        command_data;

  logic        strip_mbist_en [STRIP_COUNT];
  logic        strip_mbist_men [STRIP_COUNT];
  logic        strip_mbist_wen [STRIP_COUNT];
  logic        strip_mbist_ren [STRIP_COUNT];
  logic [7:0]  strip_mbist_addr [STRIP_COUNT];
  logic [63:0] strip_mbist_din [STRIP_COUNT];
  logic [63:0] strip_mbist_bm [STRIP_COUNT];
  logic [63:0] strip_mbist_rdata [STRIP_COUNT];
  logic        state_mbist_en;
  logic        state_mbist_men;
  logic        state_mbist_wen;
  logic        state_mbist_ren;
  logic [5:0]  state_mbist_addr;
  logic [63:0] state_mbist_din;
  logic [63:0] state_mbist_bm;
  logic [63:0] state_mbist_rdata;
  logic        buffer_mbist_a_en [2];
  logic        buffer_mbist_a_men [2];
  logic        buffer_mbist_a_wen [2];
  logic        buffer_mbist_a_ren [2];
  logic [7:0]  buffer_mbist_a_addr [2];
  logic [31:0] buffer_mbist_a_din [2];
  logic [31:0] buffer_mbist_a_bm [2];
  logic [31:0] buffer_mbist_a_rdata [2];
  logic        buffer_mbist_b_en [2];
  logic        buffer_mbist_b_men [2];
  logic        buffer_mbist_b_wen [2];
  logic        buffer_mbist_b_ren [2];
  logic [7:0]  buffer_mbist_b_addr [2];
  logic [31:0] buffer_mbist_b_din [2];
  logic [31:0] buffer_mbist_b_bm [2];
  logic [31:0] buffer_mbist_b_rdata [2];

  // clock and reset domains
  // In test mode every clock is core_clk and every synchronized reset is rst_n,
  // so the capture reset register is kept out of the ADC domain's reset then.
  clock_mux u_capture_clock_mux (
    .clk_func  (adc_clk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (capture_clk)
  );

  assign capture_arst_n = rst_n && (!capture_reset || test_mode);

  reset_sync u_capture_reset_sync (
    .clk       (capture_clk),
    .arst_n    (capture_arst_n),
    .test_mode (test_mode),
    .rst_n_out (capture_rst_n)
  );

  clock_mux u_ring_clock_mux (
    .clk_func  (ring_clk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (ring_port_clk)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_port_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  clock_mux u_tap_clock_mux (
    .clk_func  (tck),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (tap_clk)
  );

  reset_sync u_tap_reset_sync (
    .clk       (tap_clk),
    .arst_n    (rst_n && trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  assign scan_out = 2'b00;

  // register ring and configuration
  ring_port u_ring (
    .clk                  (ring_port_clk),
    .rst_n                (ring_rst_n),
    .scan_enable          (scan_en),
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
    .scan_enable          (scan_en),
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
    .strobe_start         (strobe_start),
    .strobe_width         (strobe_width),
    .strobe_negative      (strobe_negative),
    .diff_fraction        (diff_fraction),
    .sum_fraction         (sum_fraction),
    .tap_offset_index     (tap_offset_index),
    .status_request       (status_request),
    .status_value         (status_value),
    .overrun_event        (overrun_event),
    .mark_dropped_event   (mark_dropped_event),
    .sample_count         (sample_count),
    .core_cycle           (core_cycle)
  );

  // sample capture and buffer
  sample_buffer u_sbuf (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .capture_clk        (capture_clk),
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
    .read_data          (sample_word),
    .sample_count       (sample_count),
    .overrun_event      (overrun_event),
    .mbist_low_a_en     (buffer_mbist_a_en[0]),
    .mbist_low_a_men    (buffer_mbist_a_men[0]),
    .mbist_low_a_wen    (buffer_mbist_a_wen[0]),
    .mbist_low_a_ren    (buffer_mbist_a_ren[0]),
    .mbist_low_a_addr   (buffer_mbist_a_addr[0]),
    .mbist_low_a_din    (buffer_mbist_a_din[0]),
    .mbist_low_a_bm     (buffer_mbist_a_bm[0]),
    .mbist_low_a_rdata  (buffer_mbist_a_rdata[0]),
    .mbist_low_b_en     (buffer_mbist_b_en[0]),
    .mbist_low_b_men    (buffer_mbist_b_men[0]),
    .mbist_low_b_wen    (buffer_mbist_b_wen[0]),
    .mbist_low_b_ren    (buffer_mbist_b_ren[0]),
    .mbist_low_b_addr   (buffer_mbist_b_addr[0]),
    .mbist_low_b_din    (buffer_mbist_b_din[0]),
    .mbist_low_b_bm     (buffer_mbist_b_bm[0]),
    .mbist_low_b_rdata  (buffer_mbist_b_rdata[0]),
    .mbist_high_a_en    (buffer_mbist_a_en[1]),
    .mbist_high_a_men   (buffer_mbist_a_men[1]),
    .mbist_high_a_wen   (buffer_mbist_a_wen[1]),
    .mbist_high_a_ren   (buffer_mbist_a_ren[1]),
    .mbist_high_a_addr  (buffer_mbist_a_addr[1]),
    .mbist_high_a_din   (buffer_mbist_a_din[1]),
    .mbist_high_a_bm    (buffer_mbist_a_bm[1]),
    .mbist_high_a_rdata (buffer_mbist_a_rdata[1]),
    .mbist_high_b_en    (buffer_mbist_b_en[1]),
    .mbist_high_b_men   (buffer_mbist_b_men[1]),
    .mbist_high_b_wen   (buffer_mbist_b_wen[1]),
    .mbist_high_b_ren   (buffer_mbist_b_ren[1]),
    .mbist_high_b_addr  (buffer_mbist_b_addr[1]),
    .mbist_high_b_din   (buffer_mbist_b_din[1]),
    .mbist_high_b_bm    (buffer_mbist_b_bm[1]),
    .mbist_high_b_rdata (buffer_mbist_b_rdata[1])
  );

  // sequencer and channel state
  sequencer u_sequencer (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .datapath_reset   (datapath_reset),
    .block_ready      (block_ready),
    .block_index      (block_index),
    .block_take       (block_take),
    .read_enable      (read_enable),
    .read_word        (read_word),
    .block_done       (block_done),
    .prefetch_valid   (prefetch_valid),
    .prefetch_channel (prefetch_channel),
    .prefetch_cancel  (prefetch_cancel),
    .block_start      (block_start),
    .sequencer_busy   (sequencer_busy),
    .slot_start       (slot_start),
    .slot_channel     (slot_channel),
    .last_block_index (last_block_index)
  );

  channel_state #(
    .STATE_LATENCY (STATE_LATENCY)
  ) u_state (
    .clk                     (core_clk),
    .rst_n                   (rst_n),
    .datapath_reset          (datapath_reset),
    .scan_enable             (scan_en),
    .channel_enable          (channel_enable),
    .prefetch_valid          (prefetch_valid),
    .prefetch_channel        (prefetch_channel),
    .prefetch_cancel         (prefetch_cancel),
    .block_start             (block_start),
    .block_index             (block_index),
    .sequencer_busy          (sequencer_busy),
    .slot_start              (slot_start),
    .slot_channel            (slot_channel),
    .state_in_valid          (state_in_valid),
    .state_in_channel        (state_in_channel),
    .state_in_active         (state_in_active),
    .state_in_bank           (state_in_bank),
    .state_in_first          (state_in_first),
    .state_in_carrier_phase  (state_in_carrier_phase),
    .state_in_carrier_freq   (state_in_carrier_freq),
    .state_in_code_frac      (state_in_code_frac),
    .state_in_code_rate      (state_in_code_rate),
    .state_in_g1             (state_in_g1),
    .state_in_g2             (state_in_g2),
    .state_in_window         (state_in_window),
    .state_in_chip_count     (state_in_chip_count),
    .state_in_epoch_count    (state_in_epoch_count),
    .state_out_valid         (state_out_valid),
    .state_out_channel       (state_out_channel),
    .state_out_carrier_phase (state_out_carrier_phase),
    .state_out_code_frac     (state_out_code_frac),
    .state_out_g1            (state_out_g1),
    .state_out_g2            (state_out_g2),
    .state_out_window        (state_out_window),
    .state_out_chip_count    (state_out_chip_count),
    .state_out_epoch_count   (state_out_epoch_count),
    .state_out_epoch_seen    (state_out_epoch_seen),
    .presum_valid            (presum_valid),
    .presum_channel          (presum_channel),
    .presum_bank             (presum_bank),
    .flip_valid              (flip_valid),
    .flip_channel            (flip_channel),
    .flip_bank               (flip_bank),
    .header_valid            (header_valid),
    .header_channel          (header_channel),
    .header_bank             (header_bank),
    .header_block_count      (header_block_count),
    .header_start_phase      (header_start_phase),
    .header_start_epoch      (header_start_epoch),
    .dump_pending            (dump_pending),
    .state_request           (state_request),
    .state_write             (state_write),
    .state_channel           (state_channel),
    .state_word              (state_word),
    .state_half              (state_half),
    .state_wdata             (state_wdata),
    .state_done              (state_done),
    .state_rdata             (state_rdata),
    .mark_event              (mark_event),
    .mark_mask               (mark_mask),
    .snapshot_valid          (snapshot_valid),
    .snapshot_channel        (snapshot_channel),
    .snapshot_taken          (snapshot_taken),
    .snapshot_carrier_phase  (snapshot_carrier_phase),
    .snapshot_code_phase     (snapshot_code_phase),
    .snapshot_epoch          (snapshot_epoch),
    .snapshot_reference      (snapshot_reference),
    .snapshot_done           (snapshot_done),
    .mbist_en                (state_mbist_en),
    .mbist_men               (state_mbist_men),
    .mbist_wen               (state_mbist_wen),
    .mbist_ren               (state_mbist_ren),
    .mbist_addr              (state_mbist_addr),
    .mbist_din               (state_mbist_din),
    .mbist_bm                (state_mbist_bm),
    .mbist_rdata             (state_mbist_rdata)
  );

  // channel datapath
  carrier_nco u_carrier_nco (
    .clk                     (core_clk),
    .scan_enable             (scan_en),
    .state_in_valid          (state_in_valid),
    .state_in_carrier_phase  (state_in_carrier_phase),
    .state_in_carrier_freq   (state_in_carrier_freq),
    .phase_load              (phase_load),
    .phase_store             (phase_store),
    .incoming_freq           (incoming_freq),
    .lane_phase              (lane_phase),
    .state_out_carrier_phase (state_out_carrier_phase)
  );

  code_nco u_code_nco (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .datapath_reset      (datapath_reset),
    .scan_enable         (scan_en),
    .state_in_valid      (state_in_valid),
    .state_in_active     (state_in_active),
    .state_in_channel    (state_in_channel),
    .state_in_bank       (state_in_bank),
    .state_in_first      (state_in_first),
    .state_in_code_frac  (state_in_code_frac),
    .state_in_code_rate  (state_in_code_rate),
    .incoming_freq       (incoming_freq),
    .aid_center          (aid_center),
    .aid_gain            (aid_gain),
    .phase_load          (phase_load),
    .phase_store         (phase_store),
    .code_load           (code_load),
    .code_store          (code_store),
    .slot_active         (slot_active),
    .chip_advance        (chip_advance),
    .lane_position       (lane_position),
    .state_out_valid     (state_out_valid),
    .state_out_channel   (state_out_channel),
    .state_out_code_frac (state_out_code_frac),
    .done_bank           (done_bank),
    .done_first          (done_first)
  );

  ca_code_gen u_ca_code_gen (
    .clk                   (core_clk),
    .scan_enable           (scan_en),
    .state_in_valid        (state_in_valid),
    .state_in_g1           (state_in_g1),
    .state_in_g2           (state_in_g2),
    .state_in_window       (state_in_window),
    .state_in_chip_count   (state_in_chip_count),
    .state_in_epoch_count  (state_in_epoch_count),
    .code_load             (code_load),
    .code_store            (code_store),
    .chip_advance          (chip_advance),
    .lane_window           (lane_window),
    .state_out_g1          (state_out_g1),
    .state_out_g2          (state_out_g2),
    .state_out_window      (state_out_window),
    .state_out_chip_count  (state_out_chip_count),
    .state_out_epoch_count (state_out_epoch_count),
    .state_out_epoch_seen  (state_out_epoch_seen)
  );

  for (genvar k = 0; k < LANE_COUNT; k++) begin : g_wipeoff
    wipeoff_lane u_lane (
      .clk        (core_clk),
      .lane_phase (lane_phase[k]),
      .sample     (sample_word[8*k +: 8]),
      .mixed_i    (mixed_i[k]),
      .mixed_q    (mixed_q[k]),
      .negated_i  (negated_i[k]),
      .negated_q  (negated_q[k])
    );
  end

  tap_select u_tap_select (
    .clk              (core_clk),
    .lane_position    (lane_position),
    .lane_window      (lane_window),
    .tap_offset_index (tap_offset_index),
    .tap_negative     (tap_negative)
  );

  strobe_gen u_strobe_gen (
    .clk             (core_clk),
    .lane_position   (lane_position),
    .lane_window     (lane_window),
    .strobe_mode     (strobe_mode),
    .strobe_start    (strobe_start),
    .strobe_width    (strobe_width),
    .strobe_negative (strobe_negative),
    .lane_enable     (strobe_enable),
    .lane_negative   (strobe_lane_negative)
  );

  for (genvar t = 0; t < TAP_COUNT; t++) begin : g_tree
    logic [LANE_COUNT-1:0] tree_enable;
    logic [LANE_COUNT-1:0] tree_negative;

    if (t < NUM_TAPS) begin : g_shape
      assign tree_enable = '1;
      assign tree_negative = tap_negative[t];
    end else begin : g_strobe
      assign tree_enable = strobe_enable;
      assign tree_negative = strobe_lane_negative;
    end

    tap_adder_tree u_tree_i (
      .clk           (core_clk),
      .lane_value    (mixed_i),
      .lane_negated  (negated_i),
      .lane_enable   (tree_enable),
      .lane_negative (tree_negative),
      .tree_sum      (tree_i[t])
    );

    tap_adder_tree u_tree_q (
      .clk           (core_clk),
      .lane_value    (mixed_q),
      .lane_negated  (negated_q),
      .lane_enable   (tree_enable),
      .lane_negative (tree_negative),
      .tree_sum      (tree_q[t])
    );
  end

  presum_bank u_presum_bank (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .datapath_reset (datapath_reset),
    .scan_enable    (scan_en),
    .slot_start     (slot_start),
    .slot_active    (slot_active),
    .slot_channel   (state_out_channel),
    .slot_bank      (done_bank),
    .slot_first     (done_first),
    .tree_i         (tree_i),
    .tree_q         (tree_q),
    .presum_valid   (presum_valid),
    .presum_channel (presum_channel),
    .presum_bank    (presum_bank),
    .presum_first   (presum_first),
    .presum_i       (presum_i),
    .presum_q       (presum_q)
  );

  // accumulator strips
  // Strip s takes taps s, s + 6, s + 12 and so on.
  for (genvar s = 0; s < STRIP_COUNT; s++) begin : g_strip
    localparam int WORDS = strip_words(s);

    logic [WORDS-1:0][PRESUM_WIDTH-1:0] strip_presum_i;
    logic [WORDS-1:0][PRESUM_WIDTH-1:0] strip_presum_q;

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      assign strip_presum_i[w] = presum_i[STRIP_COUNT * w + s];
      assign strip_presum_q[w] = presum_q[STRIP_COUNT * w + s];
    end

    accum_strip #(
      .STRIP (s)
    ) u_strip (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .datapath_reset (datapath_reset),
      .scan_enable    (scan_en),
      .presum_valid   (presum_valid),
      .presum_channel (presum_channel),
      .presum_bank    (presum_bank),
      .presum_first   (presum_first),
      .presum_i       (strip_presum_i),
      .presum_q       (strip_presum_q),
      .header_request (header_request[s]),
      .header_address (header_address),
      .header_data    (header_data),
      .header_grant   (header_grant[s]),
      .dump_request   (dump_request[s]),
      .dump_address   (dump_address),
      .dump_grant     (dump_grant[s]),
      .dump_valid     (dump_valid[s]),
      .read_data      (strip_data[s]),
      .mbist_en       (strip_mbist_en[s]),
      .mbist_men      (strip_mbist_men[s]),
      .mbist_wen      (strip_mbist_wen[s]),
      .mbist_ren      (strip_mbist_ren[s]),
      .mbist_addr     (strip_mbist_addr[s]),
      .mbist_din      (strip_mbist_din[s]),
      .mbist_bm       (strip_mbist_bm[s]),
      .mbist_rdata    (strip_mbist_rdata[s])
    );
  end

  // epoch dump and metrics
  epoch_dump u_dump (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .datapath_reset     (datapath_reset),
    .scan_enable        (scan_en),
    .flip_valid         (flip_valid),
    .flip_channel       (flip_channel),
    .flip_bank          (flip_bank),
    .header_valid       (header_valid),
    .header_channel     (header_channel),
    .header_bank        (header_bank),
    .header_block_count (header_block_count),
    .header_start_phase (header_start_phase),
    .header_start_epoch (header_start_epoch),
    .dump_pending       (dump_pending),
    .header_request     (header_request),
    .header_address     (header_address),
    .header_data        (header_data),
    .header_grant       (header_grant),
    .dump_request       (dump_request),
    .dump_address       (dump_address),
    .dump_grant         (dump_grant),
    .dump_valid         (dump_valid),
    .strip_data         (strip_data),
    .diff_fraction      (diff_fraction),
    .sum_fraction       (sum_fraction),
    .epoch_valid        (epoch_valid),
    .epoch_word         (epoch_word),
    .epoch_last         (epoch_last),
    .epoch_ready        (epoch_ready)
  );

  // time mark and result port
  time_mark_capture u_mark (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .scan_enable            (scan_en),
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

  result_framer u_framer (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_enable      (scan_en),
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

  // JTAG and memory BIST
  // Collars 0 to 5 serve ACC0 to ACC5, 6 the state memory, 7 and 8 SBUF0 and SBUF1.
  jtag_tap u_tap (
    .tck               (tap_clk),
    .rst_n             (tap_rst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .mbist_request     (mbist_request),
    .mbist_mask        (mbist_mask),
    .mbist_acknowledge (mbist_acknowledge),
    .mbist_status      (mbist_status)
  );

  mbist_ctrl u_mbist (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .request         (mbist_request),
    .request_mask    (mbist_mask),
    .acknowledge     (mbist_acknowledge),
    .status          (mbist_status),
    .collar_fail     (collar_fail),
    .bist_enable     (bist_enable),
    .collar_select   (collar_select),
    .clear_fail      (clear_fail),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_port_b  (command_port_b),
    .command_address (command_address),
    .command_data    (command_data)
  );

  // The single-port collars leave their port-B pins open.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar s = 0; s < STRIP_COUNT; s++) begin : g_strip_collar
    mbist_collar #(
      .ADDRESS_WIDTH (8),
      .DATA_WIDTH    (64),
      .TWO_PORT      (1'b0)
    ) u_collar (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .bist_enable     (bist_enable),
      .select          (collar_select[s]),
      .clear_fail      (clear_fail),
      .command_valid   (command_valid),
      .command_write   (command_write),
      .command_port_b  (command_port_b),
      .command_address (command_address),
      .command_data    (command_data),
      .fail            (collar_fail[s]),
      .mbist_a_en      (strip_mbist_en[s]),
      .mbist_a_men     (strip_mbist_men[s]),
      .mbist_a_wen     (strip_mbist_wen[s]),
      .mbist_a_ren     (strip_mbist_ren[s]),
      .mbist_a_addr    (strip_mbist_addr[s]),
      .mbist_a_din     (strip_mbist_din[s]),
      .mbist_a_bm      (strip_mbist_bm[s]),
      .mbist_a_rdata   (strip_mbist_rdata[s]),
      .mbist_b_en      (),
      .mbist_b_men     (),
      .mbist_b_wen     (),
      .mbist_b_ren     (),
      .mbist_b_addr    (),
      .mbist_b_din     (),
      .mbist_b_bm      (),
      .mbist_b_rdata   (64'h0)
    );
  end

  mbist_collar #(
    .ADDRESS_WIDTH (6),
    .DATA_WIDTH    (64),
    .TWO_PORT      (1'b0)
  ) u_state_collar (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .bist_enable     (bist_enable),
    .select          (collar_select[6]),
    .clear_fail      (clear_fail),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_port_b  (command_port_b),
    .command_address (command_address),
    .command_data    (command_data),
    .fail            (collar_fail[6]),
    .mbist_a_en      (state_mbist_en),
    .mbist_a_men     (state_mbist_men),
    .mbist_a_wen     (state_mbist_wen),
    .mbist_a_ren     (state_mbist_ren),
    .mbist_a_addr    (state_mbist_addr),
    .mbist_a_din     (state_mbist_din),
    .mbist_a_bm      (state_mbist_bm),
    .mbist_a_rdata   (state_mbist_rdata),
    .mbist_b_en      (),
    .mbist_b_men     (),
    .mbist_b_wen     (),
    .mbist_b_ren     (),
    .mbist_b_addr    (),
    .mbist_b_din     (),
    .mbist_b_bm      (),
    .mbist_b_rdata   (64'h0)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  for (genvar m = 0; m < 2; m++) begin : g_buffer_collar
    mbist_collar #(
      .ADDRESS_WIDTH (8),
      .DATA_WIDTH    (32),
      .TWO_PORT      (1'b1)
    ) u_collar (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .bist_enable     (bist_enable),
      .select          (collar_select[7 + m]),
      .clear_fail      (clear_fail),
      .command_valid   (command_valid),
      .command_write   (command_write),
      .command_port_b  (command_port_b),
      .command_address (command_address),
      .command_data    (command_data),
      .fail            (collar_fail[7 + m]),
      .mbist_a_en      (buffer_mbist_a_en[m]),
      .mbist_a_men     (buffer_mbist_a_men[m]),
      .mbist_a_wen     (buffer_mbist_a_wen[m]),
      .mbist_a_ren     (buffer_mbist_a_ren[m]),
      .mbist_a_addr    (buffer_mbist_a_addr[m]),
      .mbist_a_din     (buffer_mbist_a_din[m]),
      .mbist_a_bm      (buffer_mbist_a_bm[m]),
      .mbist_a_rdata   (buffer_mbist_a_rdata[m]),
      .mbist_b_en      (buffer_mbist_b_en[m]),
      .mbist_b_men     (buffer_mbist_b_men[m]),
      .mbist_b_wen     (buffer_mbist_b_wen[m]),
      .mbist_b_ren     (buffer_mbist_b_ren[m]),
      .mbist_b_addr    (buffer_mbist_b_addr[m]),
      .mbist_b_din     (buffer_mbist_b_din[m]),
      .mbist_b_bm      (buffer_mbist_b_bm[m]),
      .mbist_b_rdata   (buffer_mbist_b_rdata[m])
    );
  end

endmodule
