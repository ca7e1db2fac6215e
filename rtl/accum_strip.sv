// Accumulator strip: one 256x64 macro holding the 24-bit I and Q accumulators
// of the taps t with t % 6 == STRIP, at address {bank, channel, word} with one
// tap per word ({16'b0, I[23:0], Q[23:0]}). Each pre-sum slot reads word k at
// slot cycle k, registers the macro output, adds the pre-sum and writes the sum
// back at cycle k + 4, so the port is busy in cycles 0..3 and 4..7 at most. Free
// port cycles serve header writes first, then dump reads.
module accum_strip
  import corr_pkg::*;
#(
  parameter int STRIP = 0,
  localparam int WORDS = (TAP_COUNT - STRIP + STRIP_COUNT - 1) / STRIP_COUNT
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                datapath_reset,
  input  logic                                scan_enable,

  // pre-sum bus, this strip's taps
  input  logic                                presum_valid,
  input  logic [3:0]                          presum_channel,
  input  logic                                presum_bank,
  input  logic                                presum_first,
  input  logic [WORDS-1:0][PRESUM_WIDTH-1:0]  presum_i,
  input  logic [WORDS-1:0][PRESUM_WIDTH-1:0]  presum_q,

  // header writes
  input  logic                                header_request,
  input  logic [7:0]                          header_address,
  input  logic [63:0]                         header_data,
  output logic                                header_grant,

  // dump reads
  input  logic                                dump_request,
  input  logic [7:0]                          dump_address,
  output logic                                dump_grant,
  output logic                                dump_valid,
  output logic [63:0]                         read_data,

  // memory BIST
  input  logic                                mbist_en,
  input  logic                                mbist_men,
  input  logic                                mbist_wen,
  input  logic                                mbist_ren,
  input  logic [7:0]                          mbist_addr,
  input  logic [63:0]                         mbist_din,
  input  logic [63:0]                         mbist_bm,
  output logic [63:0]                         mbist_rdata
);

  logic                                entry_clk;
  logic [3:0]                          entry_channel_q;
  logic                                entry_bank_q;
  logic                                entry_first_q;
  logic [WORDS-1:0][PRESUM_WIDTH-1:0]  entry_i_q;
  logic [WORDS-1:0][PRESUM_WIDTH-1:0]  entry_q_q;
  logic                                busy_q;
  logic [2:0]                          step_q;
  logic [2:0]                          write_step;
  logic                                read_now;
  logic                                write_now;
  logic [1:0]                          add_word;
  logic [3:0][PRESUM_WIDTH-1:0]        word_i;
  logic [3:0][PRESUM_WIDTH-1:0]        word_q;
  logic [PRESUM_WIDTH-1:0]             add_presum_i;
  logic [PRESUM_WIDTH-1:0]             add_presum_q;
  logic [ACC_WIDTH-1:0]                old_i;
  logic [ACC_WIDTH-1:0]                old_q;
  logic [ACC_WIDTH-1:0]                sum_i_q;
  logic [ACC_WIDTH-1:0]                sum_q_q;
  logic [2*ACC_WIDTH-1:0]              write_data_q;
  logic                                port_busy;
  logic [1:0]                          dump_pipe_q;
  logic                                macro_men;
  logic                                macro_wen;
  logic                                macro_ren;
  logic [7:0]                          macro_addr;
  logic [63:0]                         macro_din;
  logic [63:0]                         macro_dout;
  logic [63:0]                         read_data_q;

  // entry registers
  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (presum_valid),
    .test_enable (scan_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_channel_q <= presum_channel;
    entry_bank_q <= presum_bank;
    entry_first_q <= presum_first;
    entry_i_q <= presum_i;
    entry_q_q <= presum_q;
  end

  // slot schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      step_q <= 3'd0;
    end else if (datapath_reset) begin
      busy_q <= 1'b0;
      step_q <= 3'd0;
    end else if (presum_valid) begin
      busy_q <= 1'b1;
      step_q <= 3'd0;
    end else if (busy_q) begin
      busy_q <= step_q != 3'd7;
      step_q <= step_q + 3'd1;
    end
  end

  assign write_step = {1'b0, step_q[1:0]};
  assign read_now = busy_q && !entry_first_q && {1'b0, step_q} < 4'(WORDS);
  assign write_now = busy_q && step_q[2] && {1'b0, write_step} < 4'(WORDS);
  assign add_word = step_q[1:0] - 2'd1;

  // read, add
  // A first block replaces the accumulators, so it issues no read and adds to zero.
  for (genvar w = 0; w < 4; w++) begin : g_word
    if (w < WORDS) begin : g_used
      assign word_i[w] = entry_i_q[w];
      assign word_q[w] = entry_q_q[w];
    end else begin : g_unused
      assign word_i[w] = '0;
      assign word_q[w] = '0;
    end
  end

  // The word for the next add is picked a cycle ahead, off the adder's path.
  always_ff @(posedge clk) begin
    add_presum_i <= word_i[add_word];
    add_presum_q <= word_q[add_word];
  end

  assign old_i = entry_first_q ? '0 : read_data_q[47:24];
  assign old_q = entry_first_q ? '0 : read_data_q[23:0];

  // The add and write-data registers load every cycle: the sum of word k is
  // in write_data_q exactly in its write cycle k + 4.
  always_ff @(posedge clk) begin
    sum_i_q <= old_i + ACC_WIDTH'(signed'(add_presum_i));
    sum_q_q <= old_q + ACC_WIDTH'(signed'(add_presum_q));
    write_data_q <= {sum_i_q, sum_q_q};
  end

  // port
  assign port_busy = read_now || write_now;
  assign header_grant = header_request && !port_busy;
  assign dump_grant = dump_request && !port_busy && !header_request;

  assign macro_men = port_busy || header_grant || dump_grant;
  assign macro_wen = write_now || header_grant;
  assign macro_ren = read_now || dump_grant;

  always_comb begin
    if (write_now) begin
      macro_addr = {entry_bank_q, entry_channel_q, write_step};
    end else if (read_now) begin
      macro_addr = {entry_bank_q, entry_channel_q, step_q};
    end else if (header_request) begin
      macro_addr = header_address;
    end else begin
      macro_addr = dump_address;
    end
  end

  assign macro_din = write_now ? {16'h0, write_data_q} : header_data;

  sram_sp_256x64 u_ram (
    .clk       (clk),
    .men       (macro_men),
    .wen       (macro_wen),
    .ren       (macro_ren),
    .addr      (macro_addr),
    .din       (macro_din),
    .bm        ({64{1'b1}}),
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

  // dump data valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_pipe_q <= 2'b00;
    end else if (datapath_reset) begin
      dump_pipe_q <= 2'b00;
    end else begin
      dump_pipe_q <= {dump_pipe_q[0], dump_grant};
    end
  end

  assign dump_valid = dump_pipe_q[1];
  assign read_data = read_data_q;
  assign mbist_rdata = read_data_q;

endmodule
