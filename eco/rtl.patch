--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -38,6 +38,7 @@
   output logic        strobe_negative [3],
   output logic [7:0]  diff_fraction,
   output logic [7:0]  sum_fraction,
+  output logic [23:0] metric_floor,
   output logic [3:0]  tap_offset_index [corr_pkg::NUM_TAPS],
   output logic        status_request,
   output logic [3:0]  status_value,
@@ -63,9 +64,10 @@
   localparam logic [10:0] ADDRESS_STATUS_REQUEST  = 11'h00B;
   localparam logic [10:0] ADDRESS_SAMPLE_COUNT    = 11'h00C;
   localparam logic [10:0] ADDRESS_CORE_CYCLE      = 11'h00D;
+  localparam logic [10:0] ADDRESS_METRIC_FLOOR    = 11'h00E;
   localparam logic [10:0] ADDRESS_TAP_OFFSET      = 11'h020;
 
-  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'h01, 8'(NUM_TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'h02, 8'(NUM_TAPS)};
 
   typedef enum logic [1:0] {
     IDLE,
@@ -107,6 +109,9 @@
   logic          fraction_write;
   logic          fraction_clk;
   logic [15:0]   fraction_q;
+  logic          floor_write;
+  logic          floor_clk;
+  logic [23:0]   floor_q;
   logic [2:0]    pulse_write;
   logic [2:0]    pulse_clk;
   logic [14:0]   pulse_value [3];
@@ -210,6 +215,7 @@
         ADDRESS_METRIC_FRACTION:      read_value = {16'h0, fraction_q};
         ADDRESS_SAMPLE_COUNT:         read_value = sample_count;
         ADDRESS_CORE_CYCLE:           read_value = core_cycle;
+        ADDRESS_METRIC_FLOOR:         read_value = {8'h0, floor_q};
         default:                      read_value = 32'h0;
       endcase
     end
@@ -357,6 +363,24 @@
     end
   end
 
+  // prompt floor of the metric flags
+  assign floor_write = register_write_now && command_address_q == ADDRESS_METRIC_FLOOR;
+
+  clock_gate u_floor_gate (
+    .clk         (clk),
+    .enable      (floor_write),
+    .test_enable (scan_enable),
+    .gated_clk   (floor_clk)
+  );
+
+  always_ff @(posedge floor_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      floor_q <= 24'h0;
+    end else begin
+      floor_q <= command_wdata_q[23:0];
+    end
+  end
+
   // tap offsets
   // Four bits a tap: plain enables serve better here than a gate each.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -392,6 +416,7 @@
   assign strobe_mode = strobe_mode_q;
   assign diff_fraction = fraction_q[7:0];
   assign sum_fraction = fraction_q[15:8];
+  assign metric_floor = floor_q;
   assign tap_offset_index = tap_offset_q;
   assign status_request = status_request_q;
   assign status_value = {control_q, mark_dropped_q, overrun_q};
--- a/rtl/corr_core.sv
+++ b/rtl/corr_core.sv
@@ -57,6 +57,7 @@
   logic        strobe_negative [3];
   logic [7:0]  diff_fraction;
   logic [7:0]  sum_fraction;
+  logic [23:0] metric_floor;
   logic [3:0]  tap_offset_index [NUM_TAPS];
   logic        status_request;
   logic [3:0]  status_value;
@@ -344,6 +345,7 @@
     .strobe_negative      (strobe_negative),
     .diff_fraction        (diff_fraction),
     .sum_fraction         (sum_fraction),
+    .metric_floor         (metric_floor),
     .tap_offset_index     (tap_offset_index),
     .status_request       (status_request),
     .status_value         (status_value),
@@ -728,6 +730,7 @@
     .strip_data         (strip_data),
     .diff_fraction      (diff_fraction),
     .sum_fraction       (sum_fraction),
+    .metric_floor       (metric_floor),
     .epoch_valid        (epoch_valid),
     .epoch_word         (epoch_word),
     .epoch_last         (epoch_last),
--- a/rtl/epoch_dump.sv
+++ b/rtl/epoch_dump.sv
@@ -40,6 +40,7 @@
   // metric fractions
   input  logic [7:0]                  diff_fraction,
   input  logic [7:0]                  sum_fraction,
+  input  logic [23:0]                 metric_floor,
 
   // epoch record
   output logic                        epoch_valid,
@@ -327,6 +328,7 @@
     .tap_q         (read_value[23:0]),
     .diff_fraction (diff_fraction),
     .sum_fraction  (sum_fraction),
+    .metric_floor  (metric_floor),
     .tap_ready     (metric_tap_ready),
     .flags_valid   (flags_valid),
     .flags         (flags)
--- a/rtl/metric_unit.sv
+++ b/rtl/metric_unit.sv
@@ -3,7 +3,8 @@
 // through m(I, Q) = max(|I|, |Q|) + min(|I|, |Q|) / 2 in four registered
 // steps, the first of which only registers the tap near the strips' read mux. Prompt's m is then multiplied by the two fractions, one bit a cycle,
 // and each late tap's difference and sum with its early tap are compared
-// against them.
+// against them. Below the prompt floor, every flag of the integration stays
+// clear.
 module metric_unit
   import corr_pkg::*;
 (
@@ -16,6 +17,7 @@
   input  logic [ACC_WIDTH-1:0] tap_q,
   input  logic [7:0]           diff_fraction,
   input  logic [7:0]           sum_fraction,
+  input  logic [ACC_WIDTH-1:0] metric_floor,
   output logic                 tap_ready,
   output logic                 flags_valid,
   output logic [15:0]          flags
@@ -65,6 +67,7 @@
   logic [ACC_WIDTH:0]   total_q;
   logic [ACC_WIDTH-1:0] distance;
   logic [15:0]          flags_q;
+  logic                 below_floor_q;
   logic                 done_q;
 
   // sequence
@@ -190,6 +193,15 @@
     sum_bits_q <= prompt_load ? sum_fraction : sum_bits_q >> 1;
   end
 
+  // prompt floor
+  // Loaded on the edge that loads prompt's metric and the fractions, so each
+  // integration compares against the floor and fractions of one moment.
+  always_ff @(posedge clk) begin
+    if (prompt_load) begin
+      below_floor_q <= metric_q < metric_floor;
+    end
+  end
+
   // pairs
   clock_gate u_early_gate (
     .clk         (clk),
@@ -215,8 +227,8 @@
     end else if (start) begin
       flags_q <= 16'h0;
     end else if (step_q == COMPARE && pair_q < 4'd8) begin
-      flags_q[2 * pair_q[2:0]] <= distance > diff_limit_q;
-      flags_q[2 * pair_q[2:0] + 1] <= total_q < {1'b0, sum_limit_q};
+      flags_q[2 * pair_q[2:0]] <= distance > diff_limit_q && !below_floor_q;
+      flags_q[2 * pair_q[2:0] + 1] <= total_q < {1'b0, sum_limit_q} && !below_floor_q;
     end
   end
 
