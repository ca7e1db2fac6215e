// Two-port 256x32 SRAM with BIST pins, with a port collision check
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  reg [31:0] memory [0:255];
  reg [31:0] a_read_data;
  reg [31:0] b_read_data;

  // BIST selection
  wire        a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_read    = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [7:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;

  wire [31:0] a_merged = (memory[a_address] & ~a_mask) | (a_data & a_mask);
  wire [31:0] b_merged = (memory[b_address] & ~b_mask) | (b_data & b_mask);

  // last access of each port
  // The macro has no conflict handling, so we flag both ports reaching one word on the same edge with either of
  // them writing. Ports on different clocks are compared only for edges in the same time step, because the data
  // sheet gives no minimum clock separation.
  realtime   a_access_time = -1.0;
  reg [7:0]  a_access_address;
  reg        a_access_write;
  realtime   b_access_time = -1.0;
  reg [7:0]  b_access_address;
  reg        b_access_write;

  // port A
  always @(posedge a_clock) begin
    if (a_enable && (a_write || a_read)) begin
      if (b_access_time == $realtime && b_access_address == a_address && (a_write || b_access_write))
        $error("port collision at address %0d (port A %s, port B %s)",
               a_address, a_write ? "write" : "read", b_access_write ? "write" : "read");
      a_access_time = $realtime;
      a_access_address = a_address;
      a_access_write = a_write;
    end

    if (a_enable && a_write) begin
      memory[a_address] <= a_merged;
      if (a_read)
        a_read_data <= a_merged;
    end else if (a_enable && a_read) begin
      a_read_data <= memory[a_address];
    end
  end

  // port B
  always @(posedge b_clock) begin
    if (b_enable && (b_write || b_read)) begin
      if (a_access_time == $realtime && a_access_address == b_address && (b_write || a_access_write))
        $error("port collision at address %0d (port A %s, port B %s)",
               b_address, a_access_write ? "write" : "read", b_write ? "write" : "read");
      b_access_time = $realtime;
      b_access_address = b_address;
      b_access_write = b_write;
    end

    if (b_enable && b_write) begin
      memory[b_address] <= b_merged;
      if (b_read)
        b_read_data <= b_merged;
    end else if (b_enable && b_read) begin
      b_read_data <= memory[b_address];
    end
  end

  assign A_DOUT = a_read_data;
  assign B_DOUT = b_read_data;

endmodule
