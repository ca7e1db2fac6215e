`timescale 1ns/1ps
// Channel datapath bench, against the processing rules and the model's vectors
module front_tb;
  import corr_pkg::*;

  localparam real    PERIOD_NS = 7.405;
  localparam int     BURSTS = 60;
  localparam int     VECTOR_LINES = 1 << 16;
  localparam string  VECTOR_FILE = "tests/cases/front/model_vectors.hex";
  localparam longint VECTOR_MAGIC = 64'h4652_4F4E_5456_4543;
  localparam longint TWO_POW_32 = 64'h1_0000_0000;
  localparam longint RATE_LIMIT = 64'h2000_0000;

  // block boundary
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        datapath_reset = 1'b1;
  logic        scan_enable = 1'b0;
  logic        state_in_valid = 1'b0;
  logic        state_in_active = 1'b0;
  logic [3:0]  state_in_channel = '0;
  logic        state_in_bank = 1'b0;
  logic        state_in_first = 1'b0;
  logic [31:0] state_in_carrier_phase = '0;
  logic [31:0] state_in_carrier_freq = '0;
  logic [31:0] state_in_code_frac = '0;
  logic [31:0] state_in_code_rate = '0;
  logic [9:0]  state_in_g1 = '0;
  logic [9:0]  state_in_g2 = '0;
  logic [3:0]  state_in_window = '0;
  logic [9:0]  state_in_chip_count = '0;
  logic [15:0] state_in_epoch_count = '0;
  logic        slot_start = 1'b0;
  logic [63:0] sample_word = '0;
  logic [31:0] aid_center = '0;
  logic [15:0] aid_gain = '0;
  logic [1:0]  strobe_mode = '0;
  logic signed [7:0] strobe_start [3];
  logic [5:0]  strobe_width [3];
  logic        strobe_negative [3];
  logic [3:0]  tap_offset_index [NUM_TAPS];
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
  logic        presum_valid;
  logic [3:0]  presum_channel;
  logic        presum_bank;
  logic        presum_first;
  presum_t     presum_i [TAP_COUNT];
  presum_t     presum_q [TAP_COUNT];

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

  carrier_nco u_carrier_nco (
    .clk                     (clk),
    .scan_enable             (scan_enable),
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
    .clk                 (clk),
    .rst_n               (rst_n),
    .datapath_reset      (datapath_reset),
    .scan_enable         (scan_enable),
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
    .clk                   (clk),
    .scan_enable           (scan_enable),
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
      .clk        (clk),
      .lane_phase (lane_phase[k]),
      .sample     (sample_word[8*k +: 8]),
      .mixed_i    (mixed_i[k]),
      .mixed_q    (mixed_q[k]),
      .negated_i  (negated_i[k]),
      .negated_q  (negated_q[k])
    );
  end

  tap_select u_tap_select (
    .clk              (clk),
    .lane_position    (lane_position),
    .lane_window      (lane_window),
    .tap_offset_index (tap_offset_index),
    .tap_negative     (tap_negative)
  );

  strobe_gen u_strobe_gen (
    .clk             (clk),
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
      .clk           (clk),
      .lane_value    (mixed_i),
      .lane_negated  (negated_i),
      .lane_enable   (tree_enable),
      .lane_negative (tree_negative),
      .tree_sum      (tree_i[t])
    );

    tap_adder_tree u_tree_q (
      .clk           (clk),
      .lane_value    (mixed_q),
      .lane_negated  (negated_q),
      .lane_enable   (tree_enable),
      .lane_negative (tree_negative),
      .tree_sum      (tree_q[t])
    );
  end

  presum_bank u_presum_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .datapath_reset (datapath_reset),
    .scan_enable    (scan_enable),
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


  // slots and expectations
  typedef struct {
    longint      start;
    logic        active;
    logic [3:0]  channel;
    logic        bank;
    logic        first;
    logic [31:0] carrier_phase;
    logic [31:0] carrier_freq;
    logic [31:0] code_frac;
    logic [31:0] code_rate;
    logic [9:0]  g1;
    logic [9:0]  g2;
    logic [3:0]  window;
    logic [9:0]  chip_count;
    logic [15:0] epoch_count;
    logic [63:0] words [8];
  } slot_t;

  typedef struct {
    longint      due;
    logic [3:0]  channel;
    logic [31:0] carrier_phase;
    logic [31:0] code_frac;
    logic [9:0]  g1;
    logic [9:0]  g2;
    logic [3:0]  window;
    logic [9:0]  chip_count;
    logic [15:0] epoch_count;
    logic        epoch_seen;
  } state_expect_t;

  typedef struct {
    longint      due;
    logic [3:0]  channel;
    logic        bank;
    logic        first;
    int          sum_i [TAP_COUNT];
    int          sum_q [TAP_COUNT];
  } presum_expect_t;

  slot_t          plan [$];
  state_expect_t  state_expect [$];
  presum_expect_t presum_expect [$];
  longint         now = 0;
  longint         reset_from = -1;
  longint         reset_to = -1;
  longint         next_start = 0;
  int             errors = 0;
  int             state_checked = 0;
  int             presum_checked = 0;
  int             dropped = 0;
  int             clamp_low = 0;
  int             clamp_high = 0;
  int             epochs = 0;
  int             strobe_hits = 0;
  longint         hold_due = -1;
  presum_t        hold_i [TAP_COUNT];
  presum_t        hold_q [TAP_COUNT];
  logic [63:0]    vector_line [VECTOR_LINES];

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) begin
    now <= now + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL at cycle %0d: %s", now, message);
    end
  endtask

  // golden computation of one slot
  function automatic void compute(input slot_t slot, output state_expect_t state, output presum_expect_t sums);
    longint      difference;
    longint      rate;
    longint      frac;
    longint      position;
    longint      place;
    longint      edge_place;
    longint      distance;
    logic [31:0] phase;
    logic [9:0]  g1;
    logic [9:0]  g2;
    logic [3:0]  window;
    logic [9:0]  chip_count;
    logic [15:0] epoch_count;
    logic        epoch_seen;
    logic        chip;
    logic        chip_before;
    logic        chip_after;
    int          sample_i;
    int          sample_q;
    int          wiped_i;
    int          wiped_q;
    int          value;
    logic [4:0]  table_index;
    int          start;
    int          width;

    difference = longint'(signed'(slot.carrier_freq - aid_center));
    rate = longint'(slot.code_rate) + ((difference * longint'(aid_gain)) >>> 24);
    if (rate < 0) begin
      rate = 0;
      clamp_low++;
    end else if (rate > RATE_LIMIT) begin
      rate = RATE_LIMIT;
      clamp_high++;
    end

    for (int t = 0; t < TAP_COUNT; t++) begin
      sums.sum_i[t] = 0;
      sums.sum_q[t] = 0;
    end

    frac = longint'(slot.code_frac);
    g1 = slot.g1;
    g2 = slot.g2;
    window = slot.window;
    chip_count = slot.chip_count;
    epoch_count = slot.epoch_count;
    epoch_seen = 1'b0;

    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 8; k++) begin
        phase = 32'(longint'(slot.carrier_phase) + longint'(8 * j + k) * longint'(slot.carrier_freq));
        table_index = phase[31:27];
        sample_i = int'(signed'(slot.words[j][8*k +: 4]));
        sample_q = int'(signed'(slot.words[j][8*k+4 +: 4]));
        wiped_i = sample_i * int'(COS_TABLE[table_index]) + sample_q * int'(SIN_TABLE[table_index]);
        wiped_q = sample_q * int'(COS_TABLE[table_index]) - sample_i * int'(SIN_TABLE[table_index]);
        position = (frac + longint'(k) * rate) >>> 26;

        for (int t = 0; t < NUM_TAPS; t++) begin
          place = ((position + longint'(TAP_OFFSET_TABLE[tap_offset_index[t]])) >>> 6) + 1;
          chip = window[place[1:0]];
          value = chip ? -1 : 1;
          sums.sum_i[t] += value * wiped_i;
          sums.sum_q[t] += value * wiped_q;
        end

        edge_place = (position + 32) >>> 6;
        distance = position - 64 * edge_place;
        chip_before = window[edge_place[1:0]];
        chip_after = window[2'(edge_place[1:0] + 2'd1)];
        value = 0;
        if (strobe_mode == 2'd1 || (strobe_mode == 2'd2 && chip_before != chip_after)) begin
          for (int i = 2; i >= 0; i--) begin
            start = int'(signed'(strobe_start[i]));
            width = int'(strobe_width[i]);
            if (width > 0 && distance >= start && distance < start + width) begin
              value = (strobe_negative[i] ? -1 : 1) * (chip_after ? -1 : 1);
            end
          end
        end
        if (value != 0) begin
          strobe_hits++;
        end
        sums.sum_i[NUM_TAPS] += value * wiped_i;
        sums.sum_q[NUM_TAPS] += value * wiped_q;
      end

      frac += 8 * rate;
      if (frac >= TWO_POW_32) begin
        frac -= TWO_POW_32;
        g1 = {g1[8:0], g1[2] ^ g1[9]};
        g2 = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
        window = {g1[9] ^ g2[9], window[3:1]};
        if (chip_count == 10'd1022) begin
          chip_count = 10'd0;
          epoch_count = epoch_count + 16'd1;
          epoch_seen = 1'b1;
          epochs++;
        end else begin
          chip_count = chip_count + 10'd1;
        end
      end
    end

    state.due = slot.start + 7;
    state.channel = slot.channel;
    state.carrier_phase = 32'(longint'(slot.carrier_phase) + 64 * longint'(slot.carrier_freq));
    state.code_frac = 32'(frac);
    state.g1 = g1;
    state.g2 = g2;
    state.window = window;
    state.chip_count = chip_count;
    state.epoch_count = epoch_count;
    state.epoch_seen = epoch_seen;

    sums.due = slot.start + 10;
    sums.channel = slot.channel;
    sums.bank = slot.bank;
    sums.first = slot.first;
  endfunction

  // an output is lost when the datapath reset is driven between state_in_valid and the pulse
  function automatic logic reset_hits(input longint first_cycle, input longint last_cycle);
    return reset_from >= 0 && reset_from <= last_cycle && reset_to >= first_cycle;
  endfunction

  function automatic void expect_slot(input slot_t slot, input state_expect_t state, input presum_expect_t sums);
    if (!slot.active) begin
      return;
    end
    if (reset_hits(slot.start - 8, state.due - 1)) begin
      dropped++;
    end else begin
      state_expect.push_back(state);
    end
    if (reset_hits(slot.start - 8, sums.due - 1)) begin
      dropped++;
    end else begin
      presum_expect.push_back(sums);
    end
  endfunction

  // random stimulus
  function automatic logic [31:0] random_rate();
    case ($urandom_range(9, 0))
      0, 1, 2, 3: return $urandom_range(32'h2200_0000, 0);
      4, 5:       return 32'h1F00_0000 + $urandom_range(32'h0200_0000, 0);
      6, 7:       return $urandom_range(32'h0080_0000, 0);
      default:    return $urandom();
    endcase
  endfunction

  function automatic void random_slot(ref slot_t slot);
    slot.active = $urandom_range(9, 0) != 0;
    slot.channel = 4'($urandom());
    slot.bank = 1'($urandom());
    slot.first = 1'($urandom());
    slot.carrier_phase = $urandom();
    slot.carrier_freq = $urandom();
    slot.code_frac = $urandom();
    slot.code_rate = random_rate();
    slot.g1 = 10'($urandom());
    slot.g2 = 10'($urandom());
    slot.window = 4'($urandom());
    case ($urandom_range(9, 0))
      0, 1, 2: slot.chip_count = 10'($urandom_range(1022, 1015));
      3:       slot.chip_count = 10'd1023;
      default: slot.chip_count = 10'($urandom_range(1022, 0));
    endcase
    slot.epoch_count = $urandom_range(3, 0) == 0 ? 16'hFFFF : 16'($urandom());
    for (int j = 0; j < 8; j++) begin
      slot.words[j] = {$urandom(), $urandom()};
    end
  endfunction

  function automatic void random_config();
    aid_center = $urandom();
    aid_gain = $urandom_range(3, 0) == 0 ? 16'd0 : 16'($urandom());
    strobe_mode = 2'($urandom());
    for (int i = 0; i < 3; i++) begin
      strobe_start[i] = $urandom_range(3, 0) == 0 ? 8'($urandom()) : 8'($urandom_range(80, 0) - 48);
      strobe_width[i] = $urandom_range(4, 0) == 0 ? 6'd0 : 6'($urandom());
      strobe_negative[i] = 1'($urandom());
    end
    for (int t = 0; t < NUM_TAPS; t++) begin
      tap_offset_index[t] = 4'($urandom());
    end
  endfunction

  // drive and observe on the falling edge
  always @(negedge clk) begin
    observe();
    drive();
  end

  task automatic observe();
    if (state_expect.size() != 0 && state_expect[0].due < now) begin
      fail($sformatf("state_out_valid missing, due at cycle %0d", state_expect[0].due));
      void'(state_expect.pop_front());
    end
    if (state_out_valid) begin
      if (state_expect.size() == 0 || state_expect[0].due != now) begin
        fail("state_out_valid not expected");
      end else begin
        check_state(state_expect.pop_front());
      end
    end

    if (presum_expect.size() != 0 && presum_expect[0].due < now) begin
      fail($sformatf("presum_valid missing, due at cycle %0d", presum_expect[0].due));
      void'(presum_expect.pop_front());
    end
    if (presum_valid) begin
      if (presum_expect.size() == 0 || presum_expect[0].due != now) begin
        fail("presum_valid not expected");
      end else begin
        check_presum(presum_expect.pop_front());
      end
      hold_due = now + 7;
      hold_i = presum_i;
      hold_q = presum_q;
    end else if (hold_due == now) begin
      for (int t = 0; t < TAP_COUNT; t++) begin
        if (presum_i[t] != hold_i[t] || presum_q[t] != hold_q[t]) begin
          fail($sformatf("pre-sum bus of tap %0d changed before the next presum_valid", t));
        end
      end
    end
  endtask

  task automatic check_state(input state_expect_t expected);
    state_checked++;
    if (state_out_channel != expected.channel
        || state_out_carrier_phase != expected.carrier_phase
        || state_out_code_frac != expected.code_frac
        || state_out_g1 != expected.g1
        || state_out_g2 != expected.g2
        || state_out_window != expected.window
        || state_out_chip_count != expected.chip_count
        || state_out_epoch_count != expected.epoch_count
        || state_out_epoch_seen != expected.epoch_seen) begin
      fail($sformatf("state of channel %0d: phase %h frac %h g1 %h g2 %h window %h chip %0d epoch %0d seen %0d, expected %h %h %h %h %h %0d %0d %0d",
                     state_out_channel, state_out_carrier_phase, state_out_code_frac, state_out_g1, state_out_g2,
                     state_out_window, state_out_chip_count, state_out_epoch_count, state_out_epoch_seen,
                     expected.carrier_phase, expected.code_frac, expected.g1, expected.g2, expected.window,
                     expected.chip_count, expected.epoch_count, expected.epoch_seen));
    end
  endtask

  task automatic check_presum(input presum_expect_t expected);
    presum_checked++;
    if (presum_channel != expected.channel || presum_bank != expected.bank || presum_first != expected.first) begin
      fail($sformatf("pre-sum channel %0d bank %0d first %0d, expected %0d %0d %0d", presum_channel,
                     presum_bank, presum_first, expected.channel, expected.bank, expected.first));
    end
    for (int t = 0; t < TAP_COUNT; t++) begin
      if (int'(presum_i[t]) != expected.sum_i[t] || int'(presum_q[t]) != expected.sum_q[t]) begin
        fail($sformatf("pre-sum of channel %0d tap %0d: %0d %0d, expected %0d %0d", expected.channel, t,
                       presum_i[t], presum_q[t], expected.sum_i[t], expected.sum_q[t]));
      end
    end
  endtask

  task automatic drive();
    state_in_valid = 1'b0;
    slot_start = 1'b0;
    sample_word = {$urandom(), $urandom()};
    datapath_reset = now >= reset_from && now <= reset_to;
    foreach (plan[i]) begin
      if (plan[i].start - 8 == now) begin
        state_in_valid = 1'b1;
        state_in_active = plan[i].active;
        state_in_channel = plan[i].channel;
        state_in_bank = plan[i].bank;
        state_in_first = plan[i].first;
        state_in_carrier_phase = plan[i].carrier_phase;
        state_in_carrier_freq = plan[i].carrier_freq;
        state_in_code_frac = plan[i].code_frac;
        state_in_code_rate = plan[i].code_rate;
        state_in_g1 = plan[i].g1;
        state_in_g2 = plan[i].g2;
        state_in_window = plan[i].window;
        state_in_chip_count = plan[i].chip_count;
        state_in_epoch_count = plan[i].epoch_count;
      end
      if (now >= plan[i].start && now < plan[i].start + 8) begin
        slot_start = now == plan[i].start;
        sample_word = plan[i].words[now - plan[i].start];
      end
    end
    while (plan.size() != 0 && plan[0].start + 8 <= now) begin
      void'(plan.pop_front());
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_drained();
    while (plan.size() != 0 || state_expect.size() != 0 || presum_expect.size() != 0) begin
      @(posedge clk);
    end
    idle(12);
  endtask

  // back-to-back slots with occasional gaps, inactive slots and a datapath reset
  task automatic random_burst(input int burst);
    slot_t          slot;
    state_expect_t  state;
    presum_expect_t sums;
    int             count;
    longint         first_start;

    random_config();
    count = $urandom_range(40, 1);
    first_start = now + 12;
    next_start = first_start;
    if (burst % 4 == 3) begin
      reset_from = first_start + $urandom_range(8 * count, 0) - 8;
      reset_to = reset_from + $urandom_range(5, 0);
    end else begin
      reset_from = -1;
      reset_to = -1;
    end
    for (int n = 0; n < count; n++) begin
      random_slot(slot);
      slot.start = next_start;
      compute(slot, state, sums);
      expect_slot(slot, state, sums);
      plan.push_back(slot);
      next_start += 8 + ($urandom_range(5, 0) == 0 ? $urandom_range(12, 1) : 0);
    end
    wait_drained();
  endtask

  // vectors from the reference model
  function automatic longint field(input int line, input int low, input int width);
    return longint'((vector_line[line] >> low) & ((64'd1 << width) - 64'd1));
  endfunction

  function automatic logic agree(input state_expect_t state_a, input presum_expect_t sums_a,
                                 input state_expect_t state_b, input presum_expect_t sums_b);
    logic same;
    same = state_a.carrier_phase == state_b.carrier_phase
        && state_a.code_frac == state_b.code_frac
        && state_a.g1 == state_b.g1
        && state_a.g2 == state_b.g2
        && state_a.window == state_b.window
        && state_a.chip_count == state_b.chip_count
        && state_a.epoch_count == state_b.epoch_count
        && state_a.epoch_seen == state_b.epoch_seen;
    for (int t = 0; t < TAP_COUNT; t++) begin
      same &= sums_a.sum_i[t] == sums_b.sum_i[t] && sums_a.sum_q[t] == sums_b.sum_q[t];
    end
    return same;
  endfunction

  task automatic model_vectors();
    int             line;
    int             groups;
    int             slots;
    int             mismatches;
    slot_t          slot;
    state_expect_t  state;
    presum_expect_t sums;
    state_expect_t  golden_state;
    presum_expect_t golden_sums;
    logic [63:0]    presum_line;

    $readmemh(VECTOR_FILE, vector_line);
    if (vector_line[0] !== VECTOR_MAGIC || field(1, 0, 16) != longint'(NUM_TAPS)) begin
      fail($sformatf("%s missing, or made for another NUM_TAPS", VECTOR_FILE));
      return;
    end
    groups = int'(field(1, 16, 16));
    line = 2;
    mismatches = 0;
    reset_from = -1;
    reset_to = -1;
    for (int g = 0; g < groups; g++) begin
      aid_center = 32'(field(line, 0, 32));
      aid_gain = 16'(field(line, 32, 16));
      strobe_mode = 2'(field(line, 48, 2));
      for (int i = 0; i < 3; i++) begin
        strobe_start[i] = 8'(field(line + 1, 21 * i, 8));
        strobe_width[i] = 6'(field(line + 1, 21 * i + 8, 6));
        strobe_negative[i] = 1'(field(line + 1, 21 * i + 16, 1));
      end
      for (int t = 0; t < NUM_TAPS; t++) begin
        tap_offset_index[t] = 4'(field(line + 2 + t / 16, 4 * (t % 16), 4));
      end
      slots = int'(field(line + 4, 0, 32));
      line += 5;
      next_start = now + 12;
      for (int n = 0; n < slots; n++) begin
        slot.start = next_start;
        slot.carrier_phase = 32'(field(line, 0, 32));
        slot.carrier_freq = 32'(field(line, 32, 32));
        slot.code_frac = 32'(field(line + 1, 0, 32));
        slot.code_rate = 32'(field(line + 1, 32, 32));
        slot.g1 = 10'(field(line + 2, 0, 10));
        slot.g2 = 10'(field(line + 2, 10, 10));
        slot.window = 4'(field(line + 2, 20, 4));
        slot.chip_count = 10'(field(line + 2, 24, 10));
        slot.epoch_count = 16'(field(line + 2, 34, 16));
        slot.channel = 4'(field(line + 3, 0, 4));
        slot.bank = 1'(field(line + 3, 4, 1));
        slot.first = 1'(field(line + 3, 5, 1));
        slot.active = 1'(field(line + 3, 6, 1));
        for (int j = 0; j < 8; j++) begin
          slot.words[j] = vector_line[line + 4 + j];
        end
        line += 12;

        state.due = slot.start + 7;
        state.channel = slot.channel;
        state.carrier_phase = 32'(field(line, 0, 32));
        state.code_frac = 32'(field(line, 32, 32));
        state.g1 = 10'(field(line + 1, 0, 10));
        state.g2 = 10'(field(line + 1, 10, 10));
        state.window = 4'(field(line + 1, 20, 4));
        state.chip_count = 10'(field(line + 1, 24, 10));
        state.epoch_count = 16'(field(line + 1, 34, 16));
        state.epoch_seen = 1'(field(line + 1, 63, 1));
        line += 2;
        sums.due = slot.start + 10;
        sums.channel = slot.channel;
        sums.bank = slot.bank;
        sums.first = slot.first;
        for (int t = 0; t < TAP_COUNT; t++) begin
          presum_line = vector_line[line + (2 * t) / 4];
          sums.sum_i[t] = int'(signed'(PRESUM_WIDTH'(presum_line >> (16 * ((2 * t) % 4)))));
          presum_line = vector_line[line + (2 * t + 1) / 4];
          sums.sum_q[t] = int'(signed'(PRESUM_WIDTH'(presum_line >> (16 * ((2 * t + 1) % 4)))));
        end
        line += (2 * TAP_COUNT + 3) / 4;

        // the bench's own computation must agree with the model too
        compute(slot, golden_state, golden_sums);
        if (slot.active && !agree(golden_state, golden_sums, state, sums)) begin
          mismatches++;
        end

        expect_slot(slot, state, sums);
        plan.push_back(slot);
        next_start += 8;
      end
      wait_drained();
    end
    if (mismatches != 0) begin
      fail($sformatf("bench computation differs from the model in %0d slots", mismatches));
    end
    $display("model vectors: %0d groups checked", groups);
  endtask

  // watchdog
  initial begin
    #(PERIOD_NS * 400000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    for (int i = 0; i < 3; i++) begin
      strobe_start[i] = '0;
      strobe_width[i] = '0;
      strobe_negative[i] = 1'b0;
    end
    for (int t = 0; t < NUM_TAPS; t++) begin
      tap_offset_index[t] = 4'd8;
    end
    idle(3);
    rst_n = 1'b1;
    idle(3);
    reset_from = 0;
    reset_to = now + 1;
    idle(3);

    for (int burst = 0; burst < BURSTS; burst++) begin
      random_burst(burst);
    end
    $display("random slots: %0d states and %0d pre-sums checked, %0d outputs dropped by reset", state_checked,
             presum_checked, dropped);
    $display("coverage: %0d low clamps, %0d high clamps, %0d epochs, %0d strobe samples", clamp_low, clamp_high,
             epochs, strobe_hits);
    if (clamp_low == 0 || clamp_high == 0 || epochs == 0 || strobe_hits == 0) begin
      fail("random slots missed a clamp, an epoch or the strobe");
    end

    model_vectors();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
