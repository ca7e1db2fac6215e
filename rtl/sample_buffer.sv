// Sample buffer of 32 blocks of eight 64-bit words in two 256x32 two-port
// macros (u_ram_low holds samples 0 to 3 of each word, u_ram_high 4 to 7).
// sample_capture writes port A on the capture clock and the sequencer reads
// port B on the core clock, while the block and sample counts cross as Gray
// codes and each block that becomes visible gets the index of its first
// sample. While either side is in reset the core's counts step one at a time
// up to the written-block count, so the buffer restarts empty and the Gray
// count that capture sees never jumps.
module sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture_clk,
  input  logic        capture_rst_n,
  input  logic [3:0]  adc_i,
  input  logic [3:0]  adc_q,
  input  logic        capture_reset,
  input  logic        datapath_reset,

  // read port
  output logic        block_ready,
  output logic [31:0] block_index,
  input  logic        block_take,
  input  logic        read_enable,
  input  logic [2:0]  read_word,
  input  logic        block_done,
  output logic [63:0] read_data,
  output logic [31:0] sample_count,
  output logic        overrun_event,

  // BIST, SBUF0 port A
  input  logic        mbist_low_a_en,
  input  logic        mbist_low_a_men,
  input  logic        mbist_low_a_wen,
  input  logic        mbist_low_a_ren,
  input  logic [7:0]  mbist_low_a_addr,
  input  logic [31:0] mbist_low_a_din,
  input  logic [31:0] mbist_low_a_bm,
  output logic [31:0] mbist_low_a_rdata,

  // BIST, SBUF0 port B
  input  logic        mbist_low_b_en,
  input  logic        mbist_low_b_men,
  input  logic        mbist_low_b_wen,
  input  logic        mbist_low_b_ren,
  input  logic [7:0]  mbist_low_b_addr,
  input  logic [31:0] mbist_low_b_din,
  input  logic [31:0] mbist_low_b_bm,
  output logic [31:0] mbist_low_b_rdata,

  // BIST, SBUF1 port A
  input  logic        mbist_high_a_en,
  input  logic        mbist_high_a_men,
  input  logic        mbist_high_a_wen,
  input  logic        mbist_high_a_ren,
  input  logic [7:0]  mbist_high_a_addr,
  input  logic [31:0] mbist_high_a_din,
  input  logic [31:0] mbist_high_a_bm,
  output logic [31:0] mbist_high_a_rdata,

  // BIST, SBUF1 port B
  input  logic        mbist_high_b_en,
  input  logic        mbist_high_b_men,
  input  logic        mbist_high_b_wen,
  input  logic        mbist_high_b_ren,
  input  logic [7:0]  mbist_high_b_addr,
  input  logic [31:0] mbist_high_b_din,
  input  logic [31:0] mbist_high_b_bm,
  output logic [31:0] mbist_high_b_rdata
);

  logic        write_enable;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic [5:0]  write_count_gray;
  logic [31:0] sample_count_gray;
  logic        overrun_toggle;
  logic [5:0]  read_count_gray_capture;
  logic [5:0]  write_count_gray_sync;
  logic [31:0] sample_count_gray_sync;
  logic        overrun_toggle_sync;
  logic [5:0]  write_count_decoded;
  logic [31:0] sample_count_decoded;
  logic [5:0]  write_count_decoded_q;
  logic [31:0] sample_count_q;
  logic        overrun_seen_q;
  logic        overrun_event_q;
  logic        in_reset;
  logic        reloading;
  logic        reload_pending_q;
  logic [5:0]  write_count_q;
  logic        block_arrival;
  logic        buffer_idle;
  logic [25:0] tagged_block;
  logic [5:0]  take_count_q;
  logic [5:0]  read_count_q;
  logic        read_count_step;
  logic [5:0]  read_count_next;
  logic [5:0]  read_count_gray_q;
  logic [25:0] head_block_q;
  logic [4:0]  current_slot_q;
  logic [4:0]  read_slot;
  logic [7:0]  read_address;
  logic [31:0] low_a_dout;
  logic [31:0] low_b_dout;
  logic [31:0] high_a_dout;
  logic [31:0] high_b_dout;
  logic [63:0] read_data_q;
  logic [63:0] port_a_data_q;

  // capture side
  sample_capture u_capture (
    .clk               (capture_clk),
    .rst_n             (capture_rst_n),
    .adc_i             (adc_i),
    .adc_q             (adc_q),
    .read_count_gray   (read_count_gray_capture),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_count_gray  (write_count_gray),
    .sample_count_gray (sample_count_gray),
    .overrun_toggle    (overrun_toggle)
  );

  // crossings
  sync_2ff #(
    .WIDTH (6)
  ) u_read_count_sync (
    .clk   (capture_clk),
    .rst_n (capture_rst_n),
    .d     (read_count_gray_q),
    .q     (read_count_gray_capture)
  );

  sync_2ff #(
    .WIDTH (6)
  ) u_write_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_count_gray),
    .q     (write_count_gray_sync)
  );

  sync_2ff #(
    .WIDTH (32)
  ) u_sample_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sample_count_gray),
    .q     (sample_count_gray_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_overrun_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overrun_toggle),
    .q     (overrun_toggle_sync)
  );

  // Gray decode
  // Bit i of the binary count is the XOR of Gray bits i and up. We write it
  // as a scan of five XOR levels, since a chain of 31 is too deep for a cycle.
  always_comb begin
    sample_count_decoded = sample_count_gray_sync;
    for (int step = 1; step < 32; step *= 2) begin
      sample_count_decoded = sample_count_decoded ^ (sample_count_decoded >> step);
    end
  end

  always_comb begin
    write_count_decoded = write_count_gray_sync;
    for (int step = 1; step < 6; step *= 2) begin
      write_count_decoded = write_count_decoded ^ (write_count_decoded >> step);
    end
  end

  // The counts from capture are meaningless while capture is in reset, since
  // its Gray codes jump to zero there, so the sample count reads 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count_decoded_q <= 6'd0;
      sample_count_q <= 32'd0;
    end else begin
      write_count_decoded_q <= write_count_decoded;
      sample_count_q <= capture_reset ? 32'd0 : sample_count_decoded;
    end
  end

  // overrun
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_seen_q <= 1'b0;
      overrun_event_q <= 1'b0;
    end else begin
      overrun_seen_q <= overrun_toggle_sync;
      overrun_event_q <= overrun_toggle_sync != overrun_seen_q && !capture_reset;
    end
  end

  // block tagging
  // write_count_q is the count the core acts on. It moves one cycle after the
  // decoded count, together with the tag of the block that has just arrived.
  // We round the sample count to the nearest block boundary, which covers the
  // few samples that it runs ahead of the block's last write.
  assign in_reset = capture_reset || datapath_reset || reload_pending_q;
  assign block_arrival = write_count_decoded_q != write_count_q;
  assign buffer_idle = take_count_q == write_count_q;
  assign tagged_block = sample_count_q[31:6] - {25'd0, !sample_count_q[5]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count_q <= 6'd0;
      head_block_q <= 26'd0;
    end else begin
      write_count_q <= write_count_decoded_q;
      if (block_take && !in_reset) begin
        head_block_q <= head_block_q + 26'd1;
      end else if (block_arrival && (buffer_idle || in_reset)) begin
        head_block_q <= tagged_block;
      end
    end
  end

  // block counts
  // The read count holds while the datapath alone is in reset, so capture
  // fills the buffer and drops blocks as it would for a stalled core. Once the
  // datapath is released, the read count steps up to the write count one block
  // a cycle (the Gray crossing allows no larger step) before any block is
  // offered, so no stale block is processed.
  assign reloading = capture_reset || (reload_pending_q && !datapath_reset);
  assign read_count_step = reloading ? read_count_q != write_count_q : block_done && !datapath_reset;
  assign read_count_next = read_count_q + {5'd0, read_count_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_count_q <= 6'd0;
      reload_pending_q <= 1'b0;
      read_count_q <= 6'd0;
      read_count_gray_q <= 6'd0;
      current_slot_q <= 5'd0;
    end else begin
      reload_pending_q <= datapath_reset || (reload_pending_q && read_count_next != write_count_q);
      read_count_q <= read_count_next;
      read_count_gray_q <= read_count_next ^ (read_count_next >> 1);
      if (in_reset) begin
        take_count_q <= read_count_next;
      end else if (block_take) begin
        take_count_q <= take_count_q + 6'd1;
        current_slot_q <= take_count_q[4:0];
      end
    end
  end

  assign block_ready = !buffer_idle && !in_reset;
  assign block_index = {head_block_q, 6'd0};

  // read port
  // The first read of a block may come with block_take, so the slot then
  // comes straight from the take count.
  assign read_slot = block_take ? take_count_q[4:0] : current_slot_q;
  assign read_address = {read_slot, read_word};

  // macros
  sram_2p_256x32 u_ram_low (
    .a_clk       (capture_clk),
    .a_men       (write_enable),
    .a_wen       (write_enable),
    .a_ren       (1'b0),
    .a_addr      (write_address),
    .a_din       (write_data[31:0]),
    .a_bm        ({32{1'b1}}),
    .a_dout      (low_a_dout),
    .b_clk       (clk),
    .b_men       (read_enable),
    .b_wen       (1'b0),
    .b_ren       (read_enable),
    .b_addr      (read_address),
    .b_din       (32'h0),
    .b_bm        (32'h0),
    .b_dout      (low_b_dout),
    .bist_clk    (clk),
    .bist_a_en   (mbist_low_a_en),
    .bist_a_men  (mbist_low_a_men),
    .bist_a_wen  (mbist_low_a_wen),
    .bist_a_ren  (mbist_low_a_ren),
    .bist_a_addr (mbist_low_a_addr),
    .bist_a_din  (mbist_low_a_din),
    .bist_a_bm   (mbist_low_a_bm),
    .bist_b_en   (mbist_low_b_en),
    .bist_b_men  (mbist_low_b_men),
    .bist_b_wen  (mbist_low_b_wen),
    .bist_b_ren  (mbist_low_b_ren),
    .bist_b_addr (mbist_low_b_addr),
    .bist_b_din  (mbist_low_b_din),
    .bist_b_bm   (mbist_low_b_bm)
  );

  sram_2p_256x32 u_ram_high (
    .a_clk       (capture_clk),
    .a_men       (write_enable),
    .a_wen       (write_enable),
    .a_ren       (1'b0),
    .a_addr      (write_address),
    .a_din       (write_data[63:32]),
    .a_bm        ({32{1'b1}}),
    .a_dout      (high_a_dout),
    .b_clk       (clk),
    .b_men       (read_enable),
    .b_wen       (1'b0),
    .b_ren       (read_enable),
    .b_addr      (read_address),
    .b_din       (32'h0),
    .b_bm        (32'h0),
    .b_dout      (high_b_dout),
    .bist_clk    (clk),
    .bist_a_en   (mbist_high_a_en),
    .bist_a_men  (mbist_high_a_men),
    .bist_a_wen  (mbist_high_a_wen),
    .bist_a_ren  (mbist_high_a_ren),
    .bist_a_addr (mbist_high_a_addr),
    .bist_a_din  (mbist_high_a_din),
    .bist_a_bm   (mbist_high_a_bm),
    .bist_b_en   (mbist_high_b_en),
    .bist_b_men  (mbist_high_b_men),
    .bist_b_wen  (mbist_high_b_wen),
    .bist_b_ren  (mbist_high_b_ren),
    .bist_b_addr (mbist_high_b_addr),
    .bist_b_din  (mbist_high_b_din),
    .bist_b_bm   (mbist_high_b_bm)
  );

  // pin registers
  // Port A is read only by BIST, which clocks both ports from the core clock,
  // so its pin register is on the core clock too.
  always_ff @(posedge clk) begin
    read_data_q <= {high_b_dout, low_b_dout};
    port_a_data_q <= {high_a_dout, low_a_dout};
  end

  assign read_data = read_data_q;
  assign sample_count = sample_count_q;
  assign overrun_event = overrun_event_q;

  assign mbist_low_a_rdata = port_a_data_q[31:0];
  assign mbist_high_a_rdata = port_a_data_q[63:32];
  assign mbist_low_b_rdata = read_data_q[31:0];
  assign mbist_high_b_rdata = read_data_q[63:32];

endmodule
