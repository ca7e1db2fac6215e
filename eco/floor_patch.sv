// Release 1.1's prompt floor as a patch on the 1.0 netlist. The inputs are 1.0 register outputs and the present
// next-state inputs of the registers that the change touches, and the outputs are their new next states. The
// hierarchy repeats the chip's, so that the new registers take the names that synthesis of the patched RTL gives.
// The kit's flops reset only to 0, so a register that resets to 1 (prompt_q) holds its complement, and the patch
// reads it as such.
module floor_patch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [1:0]  config_state,
  input  logic        command_write,
  input  logic [10:0] command_address,
  input  logic [23:0] command_wdata,
  input  logic [23:0] response_next_old,
  output logic [23:0] response_next,
  input  logic [23:0] metric,
  input  logic [2:0]  step,
  input  logic        prompt_n,
  input  logic [3:0]  pair,
  input  logic [15:0] flags_next_old,
  output logic [15:0] flags_next
);

  floor_patch_core u_core (.*);

endmodule

module floor_patch_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [1:0]  config_state,
  input  logic        command_write,
  input  logic [10:0] command_address,
  input  logic [23:0] command_wdata,
  input  logic [23:0] response_next_old,
  output logic [23:0] response_next,
  input  logic [23:0] metric,
  input  logic [2:0]  step,
  input  logic        prompt_n,
  input  logic [3:0]  pair,
  input  logic [15:0] flags_next_old,
  output logic [15:0] flags_next
);

  logic [23:0] metric_floor;

  floor_patch_config u_config (.*);
  floor_patch_dump u_dump (.*);

endmodule

module floor_patch_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [1:0]  config_state,
  input  logic        command_write,
  input  logic [10:0] command_address,
  input  logic [23:0] command_wdata,
  input  logic [23:0] response_next_old,
  output logic [23:0] response_next,
  output logic [23:0] metric_floor
);

  // access states of config_regs
  localparam logic [1:0] ACCESS = 2'd1;
  localparam logic [1:0] STATE_WAIT = 2'd2;

  logic        floor_write;
  logic        floor_clk;
  logic [23:0] floor_q;
  logic        read_id;
  logic        read_floor;

  assign floor_write = config_state == ACCESS && command_write && command_address == 11'h00E;

  clock_gate u_floor_gate (
    .clk         (clk),
    .enable      (floor_write),
    .test_enable (scan_enable),
    .gated_clk   (floor_clk)
  );

  always_ff @(posedge floor_clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_q <= 24'h0;
    end else begin
      floor_q <= command_wdata;
    end
  end

  // 1.0 reads 0 at 0x00E and version 0x01 in ID bits 15:8
  assign read_id = config_state != STATE_WAIT && command_address == 11'h000;
  assign read_floor = config_state != STATE_WAIT && command_address == 11'h00E;

  always_comb begin
    response_next = response_next_old | ({24{read_floor}} & floor_q);
    response_next[8] = (response_next_old[8] && !read_id) || (read_floor && floor_q[8]);
    response_next[9] = response_next_old[9] || read_id || (read_floor && floor_q[9]);
  end

  assign metric_floor = floor_q;

endmodule

module floor_patch_dump (
  input  logic        clk,
  input  logic [23:0] metric,
  input  logic [2:0]  step,
  input  logic        prompt_n,
  input  logic [3:0]  pair,
  input  logic [23:0] metric_floor,
  input  logic [15:0] flags_next_old,
  output logic [15:0] flags_next
);

  floor_patch_metric u_metric (.*);

endmodule

module floor_patch_metric (
  input  logic        clk,
  input  logic [23:0] metric,
  input  logic [2:0]  step,
  input  logic        prompt_n,
  input  logic [3:0]  pair,
  input  logic [23:0] metric_floor,
  input  logic [15:0] flags_next_old,
  output logic [15:0] flags_next
);

  // steps of metric_unit
  localparam logic [2:0] METRIC = 3'd4;
  localparam logic [2:0] COMPARE = 3'd6;

  logic below_floor_q;
  logic compare;

  always_ff @(posedge clk) begin
    if (step == METRIC && !prompt_n) begin
      below_floor_q <= metric < metric_floor;
    end
  end

  // a flag that is formed below the floor is formed as 0
  assign compare = step == COMPARE && !pair[3];

  always_comb begin
    for (int flag = 0; flag < 16; flag++) begin
      flags_next[flag] = flags_next_old[flag] && !(below_floor_q && compare && pair[2:0] == 3'(flag / 2));
    end
  end

endmodule
