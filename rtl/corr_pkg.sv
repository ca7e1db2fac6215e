// Sizes, tables and types shared by the correlator core
package corr_pkg;

  // taps and accumulators
  // The first synthesis gave 43,391 cells at 16 taps and 38,860 at 12. Twelve,
  // the lowest count accepted, comes nearest the 31,000-cell estimate.
  localparam int NUM_TAPS = 12;
  localparam int TAP_COUNT = NUM_TAPS + 1;
  localparam int STRIP_COUNT = 6;
  localparam int PRESUM_WIDTH = 15;
  localparam int ACC_WIDTH = 24;

  typedef logic signed [PRESUM_WIDTH-1:0] presum_t;

  // channel datapath
  localparam int LANE_COUNT = 8;
  localparam int MIX_WIDTH = 8;
  localparam int TREE_WIDTH = 11;

  // tap offsets in 1/64 chip, by TAP_OFFSET index
  localparam logic signed [7:0] TAP_OFFSET_TABLE [16] = '{
    -8'sd64, -8'sd48, -8'sd32, -8'sd24, -8'sd16, -8'sd12, -8'sd8, -8'sd4,
    8'sd0, 8'sd4, 8'sd8, 8'sd12, 8'sd16, 8'sd24, 8'sd32, 8'sd48
  };

  // round(7 cos) and round(7 sin) at the middle of each 1/32 cycle
  localparam logic signed [3:0] COS_TABLE [32] = '{
    4'sd7, 4'sd7, 4'sd6, 4'sd5, 4'sd4, 4'sd3, 4'sd2, 4'sd1,
    -4'sd1, -4'sd2, -4'sd3, -4'sd4, -4'sd5, -4'sd6, -4'sd7, -4'sd7,
    -4'sd7, -4'sd7, -4'sd6, -4'sd5, -4'sd4, -4'sd3, -4'sd2, -4'sd1,
    4'sd1, 4'sd2, 4'sd3, 4'sd4, 4'sd5, 4'sd6, 4'sd7, 4'sd7
  };

  localparam logic signed [3:0] SIN_TABLE [32] = '{
    4'sd1, 4'sd2, 4'sd3, 4'sd4, 4'sd5, 4'sd6, 4'sd7, 4'sd7,
    4'sd7, 4'sd7, 4'sd6, 4'sd5, 4'sd4, 4'sd3, 4'sd2, 4'sd1,
    -4'sd1, -4'sd2, -4'sd3, -4'sd4, -4'sd5, -4'sd6, -4'sd7, -4'sd7,
    -4'sd7, -4'sd7, -4'sd6, -4'sd5, -4'sd4, -4'sd3, -4'sd2, -4'sd1
  };

  // accumulator words per strip
  function automatic int strip_words(input int strip);
    return (TAP_COUNT - strip + STRIP_COUNT - 1) / STRIP_COUNT;
  endfunction

endpackage
