// ADC sample capture on the capture clock. We register each sample at the
// pins, shift eight samples into a 64-bit word and write each complete word
// into the sample buffer. At the first word of each block we compare against
// the core's finished-block count and drop the block if it would overwrite an
// unfinished one, then keep dropping whole blocks until the core has finished
// every block written. The block and sample counts leave as Gray codes.
module sample_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  adc_i,
  input  logic [3:0]  adc_q,
  input  logic [5:0]  read_count_gray,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic [5:0]  write_count_gray,
  output logic [31:0] sample_count_gray,
  output logic        overrun_toggle
);

  logic [7:0]  sample_q;
  logic        sample_valid_q;
  logic [31:0] sample_count_q;
  logic [31:0] sample_count_next;
  logic [31:0] sample_count_gray_q;
  logic [63:0] pack_q;
  logic        word_complete;
  logic [2:0]  word_index;
  logic [5:0]  read_count;
  logic        buffer_full;
  logic        buffer_empty;
  logic        block_accept;
  logic        block_writing_q;
  logic        dropping_q;
  logic        overrun_toggle_q;
  logic        write_enable_q;
  logic [7:0]  write_address_q;
  logic        block_written;
  logic [5:0]  write_count_q;
  logic [5:0]  write_count_next;
  logic [5:0]  write_count_gray_q;

  // pin registers and sample count
  always_ff @(posedge clk) begin
    sample_q <= {adc_q, adc_i};
  end

  assign sample_count_next = sample_count_q + 32'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      sample_count_q <= 32'd0;
      sample_count_gray_q <= 32'd0;
    end else begin
      sample_valid_q <= 1'b1;
      sample_count_q <= sample_count_next;
      sample_count_gray_q <= sample_count_next ^ (sample_count_next >> 1);
    end
  end

  // word packing
  // The shift runs freely: the word is complete when the eighth sample of a
  // word enters, and the write lands on the next edge, before the next shift
  // shows at the macro's pins.
  always_ff @(posedge clk) begin
    pack_q <= {sample_q, pack_q[63:8]};
  end

  assign word_complete = sample_valid_q && sample_count_q[2:0] == 3'd0;
  assign word_index = sample_count_q[5:3] - 3'd1;

  // finished-block count from the core
  always_comb begin
    read_count = read_count_gray;
    for (int step = 1; step < 6; step *= 2) begin
      read_count = read_count ^ (read_count >> step);
    end
  end

  // block admission
  assign buffer_full = (write_count_q ^ read_count) == 6'b100000;
  assign buffer_empty = write_count_q == read_count;
  assign block_accept = dropping_q ? buffer_empty : !buffer_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_writing_q <= 1'b0;
      dropping_q <= 1'b0;
      overrun_toggle_q <= 1'b0;
    end else if (word_complete && word_index == 3'd0) begin
      block_writing_q <= block_accept;
      dropping_q <= !block_accept;
      if (!dropping_q && buffer_full) begin
        overrun_toggle_q <= !overrun_toggle_q;
      end
    end
  end

  // buffer write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      write_address_q <= 8'h00;
    end else begin
      write_enable_q <= word_complete && (word_index == 3'd0 ? block_accept : block_writing_q);
      write_address_q <= {write_count_q[4:0], word_index};
    end
  end

  // written-block count
  assign block_written = write_enable_q && write_address_q[2:0] == 3'd7;
  assign write_count_next = write_count_q + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count_q <= 6'd0;
      write_count_gray_q <= 6'd0;
    end else if (block_written) begin
      write_count_q <= write_count_next;
      write_count_gray_q <= write_count_next ^ (write_count_next >> 1);
    end
  end

  assign write_enable = write_enable_q;
  assign write_address = write_address_q;
  assign write_data = pack_q;
  assign write_count_gray = write_count_gray_q;
  assign sample_count_gray = sample_count_gray_q;
  assign overrun_toggle = overrun_toggle_q;

endmodule
