// Result port. A 2-bit phase counter, started by the release of rst_n, divides
// the core clock by four; the divided clock leaves as res_clk and clocks the
// res_data and res_frame registers. Records come from three sources as 16-bit
// words: we pick mark, then status, then epoch whenever no record is being
// fetched, take one word at a time into a holding register, and send each word
// as four nibbles, most significant first, with one idle nibble between records.
// The status record is built here from status_request.
module result_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic        datapath_reset,
  output logic [1:0]  phase,

  // record sources
  input  logic        mark_valid,
  input  logic [15:0] mark_word,
  input  logic        mark_last,
  output logic        mark_ready,
  input  logic        epoch_valid,
  input  logic [15:0] epoch_word,
  input  logic        epoch_last,
  output logic        epoch_ready,

  // status record
  input  logic        status_request,
  input  logic [3:0]  status_value,
  input  logic [31:0] sample_count,
  input  logic [31:0] last_block_index,

  // result port
  output logic [3:0]  res_data,
  output logic        res_frame,
  output logic        res_clk
);

  typedef enum logic [1:0] {
    SOURCE_MARK,
    SOURCE_STATUS,
    SOURCE_EPOCH
  } source_t;

  localparam logic [2:0] STATUS_LAST_WORD = 3'd6;

  logic        phase_low_q;
  logic        divider_q;
  logic        divided_gate;
  logic        divided_clk;
  logic        tick;
  logic        fetch_active_q;
  source_t     source_q;
  logic        source_valid;
  logic [15:0] source_word;
  logic        source_last;
  logic        take;
  logic        start;
  logic        start_status;
  logic        status_pending_q;
  logic [2:0]  status_index_q;
  logic [15:0] status_word;
  logic        status_low_load;
  logic        status_low_clk;
  logic [15:0] status_low_q;
  logic        next_clk;
  logic [15:0] next_q;
  logic        next_last_q;
  logic        next_valid_q;
  logic [11:0] shift_q;
  logic [1:0]  nibble_count_q;
  logic        shift_last_q;
  logic        word_start;
  logic [3:0]  nibble_q;
  logic        frame_q;
  logic [3:0]  res_data_q;
  logic        res_frame_q;

  // phase counter and divider
  // We keep phase bit 1 inverted in divider_q, which is then high in phases 0
  // and 1, so the divided clock rises as phase 0 begins. The reset value is
  // phase 3, so the first edge after the release of rst_n gives phase 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_low_q <= 1'b1;
      divider_q <= 1'b0;
    end else begin
      phase_low_q <= !phase_low_q;
      divider_q <= divider_q ^ phase_low_q;
    end
  end

  assign phase = {!divider_q, phase_low_q};

  // divided clock
  // The constraints define the divided clock on this cell's output.
  sg13g2_buf_1 u_divider_gate (
    .A (divider_q),
    .X (divided_gate)
  );

  clock_mux u_divided_clock_mux (
    .clk_func  (divided_gate),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (divided_clk)
  );

  // Nibbles move on in phase 1, two core cycles before the divided clock
  // takes them into the port registers.
  assign tick = phase == 2'd1;

  // source select
  always_comb begin
    case (source_q)
      SOURCE_MARK: begin
        source_valid = mark_valid;
        source_word = mark_word;
        source_last = mark_last;
      end
      SOURCE_STATUS: begin
        source_valid = 1'b1;
        source_word = status_word;
        source_last = status_index_q == STATUS_LAST_WORD;
      end
      default: begin
        source_valid = epoch_valid;
        source_word = epoch_word;
        source_last = epoch_last;
      end
    endcase
  end

  // Words are taken only in tick cycles, so after each ready a source has at
  // least seven cycles to present its next word.
  assign take = tick && fetch_active_q && !next_valid_q && source_valid && !datapath_reset;
  assign mark_ready = take && source_q == SOURCE_MARK;
  assign epoch_ready = take && source_q == SOURCE_EPOCH;

  // arbitration
  // A new record is chosen only once the previous record's last word has left
  // the holding register, so a source has dropped its valid by then.
  assign start = !fetch_active_q && !next_valid_q && !datapath_reset && (mark_valid || status_pending_q || epoch_valid);
  assign start_status = start && !mark_valid && status_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active_q <= 1'b0;
      source_q <= SOURCE_MARK;
      status_pending_q <= 1'b0;
    end else if (datapath_reset) begin
      fetch_active_q <= 1'b0;
      status_pending_q <= 1'b0;
    end else begin
      status_pending_q <= status_request || (status_pending_q && !start_status);
      if (start) begin
        fetch_active_q <= 1'b1;
        if (mark_valid) begin
          source_q <= SOURCE_MARK;
        end else if (status_pending_q) begin
          source_q <= SOURCE_STATUS;
        end else begin
          source_q <= SOURCE_EPOCH;
        end
      end else if (take && source_last) begin
        fetch_active_q <= 1'b0;
      end
    end
  end

  // status record
  // The low half of each 32-bit count is kept when its high half is taken, so
  // the two words belong to one value.
  always_comb begin
    case (status_index_q)
      3'd0:    status_word = 16'h3000;
      3'd1:    status_word = 16'h0000;
      3'd2:    status_word = {12'h000, status_value};
      3'd3:    status_word = sample_count[31:16];
      3'd5:    status_word = last_block_index[31:16];
      default: status_word = status_low_q;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_index_q <= 3'd0;
    end else if (start_status || datapath_reset) begin
      status_index_q <= 3'd0;
    end else if (take && source_q == SOURCE_STATUS) begin
      status_index_q <= status_index_q + 3'd1;
    end
  end

  assign status_low_load = take && source_q == SOURCE_STATUS && (status_index_q == 3'd3 || status_index_q == 3'd5);

  clock_gate u_status_low_gate (
    .clk         (clk),
    .enable      (status_low_load),
    .test_enable (scan_enable),
    .gated_clk   (status_low_clk)
  );

  always_ff @(posedge status_low_clk) begin
    status_low_q <= status_index_q == 3'd3 ? sample_count[15:0] : last_block_index[15:0];
  end

  // holding register
  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_enable),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_q <= source_word;
    next_last_q <= source_last;
  end

  // serializer
  // After a record's last nibble one idle nibble must pass before the next
  // record's first.
  assign word_start = nibble_count_q == 2'd0 && next_valid_q && !(shift_last_q && frame_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
    end else if (datapath_reset) begin
      next_valid_q <= 1'b0;
    end else if (take) begin
      next_valid_q <= 1'b1;
    end else if (tick && word_start) begin
      next_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= 12'h000;
      nibble_count_q <= 2'd0;
      shift_last_q <= 1'b0;
      nibble_q <= 4'h0;
      frame_q <= 1'b0;
    end else if (datapath_reset) begin
      nibble_count_q <= 2'd0;
      shift_last_q <= 1'b0;
      nibble_q <= 4'h0;
      frame_q <= 1'b0;
    end else if (tick) begin
      if (nibble_count_q != 2'd0) begin
        nibble_q <= shift_q[11:8];
        frame_q <= 1'b1;
        shift_q <= {shift_q[7:0], 4'h0};
        nibble_count_q <= nibble_count_q + 2'd1;
      end else if (word_start) begin
        nibble_q <= next_q[15:12];
        frame_q <= 1'b1;
        shift_q <= next_q[11:0];
        nibble_count_q <= 2'd1;
        shift_last_q <= next_last_q;
      end else begin
        nibble_q <= 4'h0;
        frame_q <= 1'b0;
      end
    end
  end

  // port registers on the divided clock
  always_ff @(posedge divided_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data_q <= 4'h0;
      res_frame_q <= 1'b0;
    end else begin
      res_data_q <= nibble_q;
      res_frame_q <= frame_q;
    end
  end

  assign res_data = res_data_q;
  assign res_frame = res_frame_q;
  assign res_clk = divided_clk;

endmodule
