// Block sequencer. Each block gives the 16 channels one 8-cycle slot each, in
// channel order. The issue counter starts a state prefetch for each slot 13
// cycles before its slot start; the read counter follows 11 cycles behind it and
// reads the block's eight buffer words once per slot, so that word j of a slot
// reaches the datapath j cycles after slot_start. The next block's first
// prefetch overlaps the last slot, which gives a block every 128 cycles while
// blocks are waiting.
module sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        datapath_reset,

  // sample buffer
  input  logic        block_ready,
  input  logic [31:0] block_index,
  output logic        block_take,
  output logic        read_enable,
  output logic [2:0]  read_word,
  output logic        block_done,

  // channel state
  output logic        prefetch_valid,
  output logic [3:0]  prefetch_channel,
  output logic        prefetch_cancel,
  output logic        block_start,
  output logic        sequencer_busy,

  // datapath
  output logic        slot_start,
  output logic [3:0]  slot_channel,

  output logic [31:0] last_block_index
);

  logic        issue_active_q;
  logic [3:0]  issue_slot_q;
  logic [2:0]  issue_phase_q;
  logic        issue_end;
  logic        read_trigger;
  logic        read_active_q;
  logic [6:0]  read_count_q;
  logic [31:0] last_block_index_q;

  // slot issue
  // The decision to go on with another block is taken at the end of slot 15,
  // 11 cycles before the block would start. If the block has gone by then (a
  // capture reset), the start is cancelled and the prefetches are dropped.
  assign issue_end = issue_slot_q == 4'd15 && issue_phase_q == 3'd7;
  assign read_trigger = issue_active_q && issue_slot_q == 4'd1 && issue_phase_q == 3'd3;
  assign block_start = read_trigger && block_ready;
  assign prefetch_cancel = read_trigger && !block_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active_q <= 1'b0;
      issue_slot_q <= 4'd0;
      issue_phase_q <= 3'd0;
    end else if (datapath_reset || prefetch_cancel) begin
      issue_active_q <= 1'b0;
      issue_slot_q <= 4'd0;
      issue_phase_q <= 3'd0;
    end else if (!issue_active_q || issue_end) begin
      issue_active_q <= block_ready;
      issue_slot_q <= 4'd0;
      issue_phase_q <= 3'd0;
    end else begin
      issue_phase_q <= issue_phase_q + 3'd1;
      if (issue_phase_q == 3'd7) begin
        issue_slot_q <= issue_slot_q + 4'd1;
      end
    end
  end

  assign prefetch_valid = issue_active_q && issue_phase_q == 3'd0;
  assign prefetch_channel = issue_slot_q;

  // buffer reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      read_count_q <= 7'd0;
    end else if (datapath_reset) begin
      read_active_q <= 1'b0;
      read_count_q <= 7'd0;
    end else if (block_start) begin
      read_active_q <= 1'b1;
      read_count_q <= 7'd1;
    end else if (read_active_q) begin
      read_active_q <= read_count_q != 7'd127;
      read_count_q <= read_count_q + 7'd1;
    end
  end

  // The buffer takes the block and serves its first read in the same cycle.
  assign block_take = block_start;
  assign read_enable = block_start || read_active_q;
  assign read_word = read_count_q[2:0];
  assign block_done = read_active_q && read_count_q == 7'd127;
  assign slot_start = read_active_q && read_count_q[2:0] == 3'd2;
  assign slot_channel = read_count_q[6:3];

  // block index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_block_index_q <= 32'd0;
    end else if (block_start) begin
      last_block_index_q <= block_index;
    end
  end

  assign last_block_index = last_block_index_q;
  assign sequencer_busy = issue_active_q || read_active_q;

endmodule
