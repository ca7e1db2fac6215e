// Chip top: pad ring and correlator core
module corr_chip (
  input  wire       adc_clk,
  input  wire [3:0] adc_i,
  input  wire [3:0] adc_q,
  output wire [3:0] res_data,
  output wire       res_frame,
  output wire       res_clk,
  input  wire       ring_clk,
  input  wire       ring_sync_in,
  input  wire       ring_data_in,
  input  wire       time_mark,
  input  wire       rst_n,
  output wire       ring_sync_out,
  output wire       ring_data_out,
  input  wire       tck,
  input  wire       tms,
  input  wire       tdi,
  input  wire       trst_n,
  input  wire       core_clk,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [1:0] scan_in,
  output wire       tdo,
  output wire [1:0] scan_out
);

  wire       adc_clk_core;
  wire [3:0] adc_i_core;
  wire [3:0] adc_q_core;
  wire [3:0] res_data_core;
  wire       res_frame_core;
  wire       res_clk_core;
  wire       ring_clk_core;
  wire       ring_sync_in_core;
  wire       ring_data_in_core;
  wire       time_mark_core;
  wire       rst_n_core;
  wire       ring_sync_out_core;
  wire       ring_data_out_core;
  wire       tck_core;
  wire       tms_core;
  wire       tdi_core;
  wire       trst_n_core;
  wire       core_clk_core;
  wire       test_mode_core;
  wire       scan_en_core;
  wire [1:0] scan_in_core;
  wire       tdo_core;
  wire [1:0] scan_out_core;

  pad_ring u_pads (
    .adc_clk            (adc_clk),
    .adc_i              (adc_i),
    .adc_q              (adc_q),
    .res_data           (res_data),
    .res_frame          (res_frame),
    .res_clk            (res_clk),
    .ring_clk           (ring_clk),
    .ring_sync_in       (ring_sync_in),
    .ring_data_in       (ring_data_in),
    .time_mark          (time_mark),
    .rst_n              (rst_n),
    .ring_sync_out      (ring_sync_out),
    .ring_data_out      (ring_data_out),
    .tck                (tck),
    .tms                (tms),
    .tdi                (tdi),
    .trst_n             (trst_n),
    .core_clk           (core_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .tdo                (tdo),
    .scan_out           (scan_out),
    .adc_clk_core       (adc_clk_core),
    .adc_i_core         (adc_i_core),
    .adc_q_core         (adc_q_core),
    .res_data_core      (res_data_core),
    .res_frame_core     (res_frame_core),
    .res_clk_core       (res_clk_core),
    .ring_clk_core      (ring_clk_core),
    .ring_sync_in_core  (ring_sync_in_core),
    .ring_data_in_core  (ring_data_in_core),
    .time_mark_core     (time_mark_core),
    .rst_n_core         (rst_n_core),
    .ring_sync_out_core (ring_sync_out_core),
    .ring_data_out_core (ring_data_out_core),
    .tck_core           (tck_core),
    .tms_core           (tms_core),
    .tdi_core           (tdi_core),
    .trst_n_core        (trst_n_core),
    .core_clk_core      (core_clk_core),
    .test_mode_core     (test_mode_core),
    .scan_en_core       (scan_en_core),
    .scan_in_core       (scan_in_core),
    .tdo_core           (tdo_core),
    .scan_out_core      (scan_out_core)
  );

  corr_core u_core (
    .core_clk      (core_clk_core),
    .adc_clk       (adc_clk_core),
    .ring_clk      (ring_clk_core),
    .tck           (tck_core),
    .rst_n         (rst_n_core),
    .trst_n        (trst_n_core),
    .test_mode     (test_mode_core),
    .scan_en       (scan_en_core),
    .scan_in       (scan_in_core),
    .adc_i         (adc_i_core),
    .adc_q         (adc_q_core),
    .time_mark     (time_mark_core),
    .ring_sync_in  (ring_sync_in_core),
    .ring_data_in  (ring_data_in_core),
    .tms           (tms_core),
    .tdi           (tdi_core),
    .res_data      (res_data_core),
    .res_frame     (res_frame_core),
    .res_clk       (res_clk_core),
    .ring_sync_out (ring_sync_out_core),
    .ring_data_out (ring_data_out_core),
    .tdo           (tdo_core),
    .scan_out      (scan_out_core)
  );

endmodule
