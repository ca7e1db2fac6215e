// Chip-shape taps: for every tap and lane, the code chip at the lane's position
// plus the tap's offset, read from the four-chip window. A chip of 1 makes the
// tap value -1.
module tap_select
  import corr_pkg::*;
(
  input  logic                  clk,
  input  logic [6:0]            lane_position [LANE_COUNT],
  input  logic [3:0]            lane_window,
  input  logic [3:0]            tap_offset_index [NUM_TAPS],

  output logic [LANE_COUNT-1:0] tap_negative [NUM_TAPS]
);

  logic [LANE_COUNT-1:0] tap_chip [NUM_TAPS];

  for (genvar t = 0; t < NUM_TAPS; t++) begin : g_tap
    logic signed [7:0] offset;

    assign offset = TAP_OFFSET_TABLE[tap_offset_index[t]];

    for (genvar k = 0; k < LANE_COUNT; k++) begin : g_lane
      logic [1:0] place;

      // window bit of chip c - 1 to c + 2
      assign place = 2'((9'(lane_position[k]) + 9'(offset) + 9'd64) >> 6);
      assign tap_chip[t][k] = lane_window[place];
    end
  end

  always_ff @(posedge clk) begin
    tap_negative <= tap_chip;
  end

endmodule
