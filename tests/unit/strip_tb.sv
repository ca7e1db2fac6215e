// Unit bench of accum_strip with the kit's behavioural macro model
`timescale 1ns/1ps

module strip_tb;
  import corr_pkg::*;

  parameter int STRIP = 1;
  localparam int WORDS = (TAP_COUNT - STRIP + STRIP_COUNT - 1) / STRIP_COUNT;
  localparam int SLOTS = 3000;

  logic                               clk = 1'b0;
  logic                               rst_n = 1'b0;
  logic                               datapath_reset = 1'b0;
  logic                               presum_valid = 1'b0;
  logic [3:0]                         presum_channel = '0;
  logic                               presum_bank = 1'b0;
  logic                               presum_first = 1'b0;
  logic [WORDS-1:0][PRESUM_WIDTH-1:0] presum_i = '0;
  logic [WORDS-1:0][PRESUM_WIDTH-1:0] presum_q = '0;
  logic                               header_request = 1'b0;
  logic [7:0]                         header_address = '0;
  logic [63:0]                        header_data = '0;
  logic                               header_grant;
  logic                               dump_request = 1'b0;
  logic [7:0]                         dump_address = '0;
  logic                               dump_grant;
  logic                               dump_valid;
  logic [63:0]                        read_data;
  logic [63:0]                        mbist_rdata;

  accum_strip #(
    .STRIP (STRIP)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .datapath_reset (datapath_reset),
    .scan_enable    (1'b0),
    .presum_valid   (presum_valid),
    .presum_channel (presum_channel),
    .presum_bank    (presum_bank),
    .presum_first   (presum_first),
    .presum_i       (presum_i),
    .presum_q       (presum_q),
    .header_request (header_request),
    .header_address (header_address),
    .header_data    (header_data),
    .header_grant   (header_grant),
    .dump_request   (dump_request),
    .dump_address   (dump_address),
    .dump_grant     (dump_grant),
    .dump_valid     (dump_valid),
    .read_data      (read_data),
    .mbist_en       (1'b0),
    .mbist_men      (1'b0),
    .mbist_wen      (1'b0),
    .mbist_ren      (1'b0),
    .mbist_addr     (8'h00),
    .mbist_din      (64'h0),
    .mbist_bm       (64'h0),
    .mbist_rdata    (mbist_rdata)
  );

  always #5 clk = ~clk;

  // reference contents
  logic [63:0] expected [256];
  bit          known [256];
  int          errors = 0;
  int          checks = 0;
  int          macro_reads = 0;
  int          first_reads = 0;
  int          longest_dump_wait = 0;
  logic        traffic_bank = 1'b0;
  bit          traffic_done = 1'b0;
  bit          switch_request = 1'b0;
  bit          dump_paused = 1'b0;

  function automatic logic [63:0] pack(input logic [23:0] i, input logic [23:0] q);
    return {16'h0, i, q};
  endfunction

  // macro port monitor
  always @(posedge clk) begin
    if (dut.macro_men && dut.macro_ren && !dut.macro_wen) begin
      macro_reads++;
      if (dut.busy_q && dut.entry_first_q && dut.step_q < 3'(WORDS) && !dut.dump_grant) begin
        first_reads++;
      end
    end
  end

  // one pre-sum slot: drive the bus, then check every word 12 cycles later
  task automatic presum_slot(input logic [3:0] channel, input logic bank, input logic first,
                            input bit check);
    logic [7:0]  address;
    logic [23:0] sum_i;
    logic [23:0] sum_q;
    @(negedge clk);
    presum_valid = 1'b1;
    presum_channel = channel;
    presum_bank = bank;
    presum_first = first;
    for (int w = 0; w < WORDS; w++) begin
      presum_i[w] = PRESUM_WIDTH'($urandom);
      presum_q[w] = PRESUM_WIDTH'($urandom);
      address = {bank, channel, 3'(w)};
      if (first) begin
        sum_i = 24'(signed'(presum_i[w]));
        sum_q = 24'(signed'(presum_q[w]));
      end else begin
        sum_i = expected[address][47:24] + 24'(signed'(presum_i[w]));
        sum_q = expected[address][23:0] + 24'(signed'(presum_q[w]));
      end
      expected[address] = pack(sum_i, sum_q);
      known[address] = 1'b1;
    end
    @(negedge clk);
    presum_valid = 1'b0;
    presum_i = {WORDS{15'h5A5A}};
    presum_q = {WORDS{15'h2B2B}};
    if (check) begin
      logic [63:0] slot_words [WORDS];
      for (int w = 0; w < WORDS; w++) begin
        slot_words[w] = expected[{bank, channel, 3'(w)}];
      end
      fork
        begin
          logic [3:0]  c = channel;
          logic        b = bank;
          logic [63:0] words [WORDS] = slot_words;
          repeat (11) @(negedge clk);
          for (int w = 0; w < WORDS; w++) begin
            logic [7:0] a = {b, c, 3'(w)};
            checks++;
            if (dut.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== words[w]) begin
              errors++;
              $error("word %0h not written back 12 cycles after its pre-sum: %h, expected %h", a,
                     dut.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a], words[w]);
            end
          end
        end
      join_none
    end
  endtask

  // dump reads and header writes on the bank that carries no traffic
  task automatic dump_read(input logic [7:0] address);
    int wait_cycles = 0;
    @(negedge clk);
    dump_request = 1'b1;
    dump_address = address;
    @(posedge clk);
    while (!dump_grant) begin
      wait_cycles++;
      @(posedge clk);
    end
    if (wait_cycles > longest_dump_wait) begin
      longest_dump_wait = wait_cycles;
    end
    @(negedge clk);
    dump_request = 1'b0;
    @(posedge clk);
    @(negedge clk);
    if (!dump_valid) begin
      errors++;
      $error("dump data not valid two cycles after the grant");
    end
    checks++;
    if (known[address] && read_data !== expected[address]) begin
      errors++;
      $error("dump read of %0h gave %h, expected %h", address, read_data, expected[address]);
    end
  endtask

  task automatic header_write(input logic [7:0] address, input logic [63:0] data);
    @(negedge clk);
    header_request = 1'b1;
    header_address = address;
    header_data = data;
    @(posedge clk);
    while (!header_grant) begin
      @(posedge clk);
    end
    @(negedge clk);
    header_request = 1'b0;
    expected[address] = data;
    known[address] = 1'b1;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    fork
      // pre-sum traffic, switching banks now and then
      begin
        bit started [2][16];
        for (int s = 0; s < SLOTS; s++) begin
          logic [3:0] channel;
          logic       first;
          if (s > 0 && s % 500 == 0) begin
            switch_request = 1'b1;
            wait (dump_paused);
            repeat (16) @(negedge clk);
            traffic_bank = !traffic_bank;
            switch_request = 1'b0;
          end
          channel = 4'($urandom);
          first = !started[traffic_bank][channel] || $urandom_range(0, 15) == 0;
          started[traffic_bank][channel] = 1'b1;
          presum_slot(channel, traffic_bank, first, 1'b1);
          repeat (6 + $urandom_range(0, 1) * $urandom_range(0, 5)) @(negedge clk);
        end
        repeat (16) @(negedge clk);
        traffic_done = 1'b1;
      end

      // dump reads and header writes on the other bank meanwhile
      begin
        while (!traffic_done) begin
          if (switch_request) begin
            dump_paused = 1'b1;
            wait (!switch_request);
            dump_paused = 1'b0;
          end
          if ($urandom_range(0, 3) == 0) begin
            header_write({!traffic_bank, 4'($urandom), 3'($urandom_range(4, 7))},
                         {$urandom, $urandom});
          end
          if ($urandom_range(0, 3) == 0) begin
            dump_read({!traffic_bank, 4'($urandom), 3'($urandom_range(4, 7))});
          end else begin
            dump_read({!traffic_bank, 4'($urandom), 3'($urandom_range(0, WORDS - 1))});
          end
          repeat ($urandom_range(0, 3)) @(negedge clk);
        end
      end
    join

    // a reset in mid-slot stops the write-back
    presum_slot(4'd3, 1'b0, 1'b1, 1'b0);
    @(negedge clk);
    datapath_reset = 1'b1;
    @(negedge clk);
    datapath_reset = 1'b0;
    repeat (12) @(negedge clk);
    if (dut.busy_q) begin
      errors++;
      $error("strip still busy after the datapath reset");
    end
    // the aborted slot leaves its words in an unknown state
    for (int w = 0; w < WORDS; w++) begin
      expected[{1'b0, 4'd3, 3'(w)}] = dut.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{1'b0, 4'd3, 3'(w)}];
    end

    // final read-back of every known word
    for (int a = 0; a < 256; a++) begin
      if (known[a]) begin
        dump_read(8'(a));
      end
    end

    if (first_reads != 0) begin
      errors++;
      $error("%0d reads issued for first blocks", first_reads);
    end
    $display("strip %0d: %0d words, %0d checks, %0d macro reads, longest dump wait %0d cycles",
             STRIP, WORDS, checks, macro_reads, longest_dump_wait);
    if (errors == 0 && checks > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
