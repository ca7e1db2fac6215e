// Strobe tap: -1, 0 or +1 per lane from up to three pulses placed about the
// chip edge nearest to the lane's position, at every edge or only where the code
// changes sign. The first pulse that holds the position decides, and its sign is
// turned over when the chip after the edge is 1.
module strobe_gen
  import corr_pkg::*;
(
  input  logic                  clk,
  input  logic [6:0]            lane_position [LANE_COUNT],
  input  logic [3:0]            lane_window,
  input  logic [1:0]            strobe_mode,
  input  logic signed [7:0]     strobe_start [3],
  input  logic [5:0]            strobe_width [3],
  input  logic                  strobe_negative [3],

  output logic [LANE_COUNT-1:0] lane_enable,
  output logic [LANE_COUNT-1:0] lane_negative
);

  logic signed [8:0]     pulse_start [3];
  logic signed [8:0]     pulse_end [3];
  logic [LANE_COUNT-1:0] strobe_on;
  logic [LANE_COUNT-1:0] strobe_minus;

  // A width of 0 gives an empty range, which turns the pulse off.
  for (genvar i = 0; i < 3; i++) begin : g_pulse
    assign pulse_start[i] = 9'(strobe_start[i]);
    assign pulse_end[i] = pulse_start[i] + 9'(strobe_width[i]);
  end

  for (genvar k = 0; k < LANE_COUNT; k++) begin : g_lane
    logic [1:0]        edge_place;
    logic              chip_before;
    logic              chip_after;
    logic signed [8:0] distance;
    logic [2:0]        hit;
    logic              edge_used;
    logic              pulse_negative;

    // nearest chip edge, 0 to 2 chips from the start of the current chip
    assign edge_place = 2'((8'(lane_position[k]) + 8'd32) >> 6);
    assign chip_before = lane_window[edge_place];
    assign chip_after = lane_window[2'(edge_place + 2'd1)];

    // The distance from the edge, -32 to 31, is the low six bits of the position
    // taken as signed.
    assign distance = 9'(signed'(lane_position[k][5:0]));

    for (genvar i = 0; i < 3; i++) begin : g_hit
      assign hit[i] = distance >= pulse_start[i] && distance < pulse_end[i];
    end

    // mode 1 every edge, mode 2 sign changes only
    assign edge_used = strobe_mode == 2'd1 || (strobe_mode == 2'd2 && chip_before != chip_after);

    always_comb begin
      if (hit[0]) begin
        pulse_negative = strobe_negative[0];
      end else if (hit[1]) begin
        pulse_negative = strobe_negative[1];
      end else begin
        pulse_negative = strobe_negative[2];
      end
    end

    assign strobe_on[k] = edge_used && hit != 3'b000;
    assign strobe_minus[k] = pulse_negative ^ chip_after;
  end

  always_ff @(posedge clk) begin
    lane_enable <= strobe_on;
    lane_negative <= strobe_minus;
  end

endmodule
