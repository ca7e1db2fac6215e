// Pad ring: 34 signal pads and 18 supply pads, each edge in pad order
module pad_ring (
  input  wire        adc_clk,
  input  wire  [3:0] adc_i,
  input  wire  [3:0] adc_q,
  output wire  [3:0] res_data,
  output wire        res_frame,
  output wire        res_clk,
  input  wire        ring_clk,
  input  wire        ring_sync_in,
  input  wire        ring_data_in,
  input  wire        time_mark,
  input  wire        rst_n,
  output wire        ring_sync_out,
  output wire        ring_data_out,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  input  wire        trst_n,
  input  wire        core_clk,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire  [1:0] scan_in,
  output wire        tdo,
  output wire  [1:0] scan_out,

  output wire        adc_clk_core,
  output wire  [3:0] adc_i_core,
  output wire  [3:0] adc_q_core,
  input  wire  [3:0] res_data_core,
  input  wire        res_frame_core,
  input  wire        res_clk_core,
  output wire        ring_clk_core,
  output wire        ring_sync_in_core,
  output wire        ring_data_in_core,
  output wire        time_mark_core,
  output wire        rst_n_core,
  input  wire        ring_sync_out_core,
  input  wire        ring_data_out_core,
  output wire        tck_core,
  output wire        tms_core,
  output wire        tdi_core,
  output wire        trst_n_core,
  output wire        core_clk_core,
  output wire        test_mode_core,
  output wire        scan_en_core,
  output wire  [1:0] scan_in_core,
  input  wire        tdo_core,
  input  wire  [1:0] scan_out_core
);

  // The pads' vdd, vss, iovdd and iovss pins are joined by the layout's
  // global connection, so they stay open here.
  /* verilator lint_off PINMISSING */

  // west edge, south to north
  sg13g2_IOPadIn pad_adc_i_0 (.pad(adc_i[0]), .p2c(adc_i_core[0]));
  sg13g2_IOPadIn pad_adc_i_1 (.pad(adc_i[1]), .p2c(adc_i_core[1]));
  sg13g2_IOPadIn pad_adc_i_2 (.pad(adc_i[2]), .p2c(adc_i_core[2]));
  sg13g2_IOPadIn pad_adc_i_3 (.pad(adc_i[3]), .p2c(adc_i_core[3]));
  sg13g2_IOPadIn pad_adc_q_0 (.pad(adc_q[0]), .p2c(adc_q_core[0]));
  sg13g2_IOPadIn pad_adc_q_1 (.pad(adc_q[1]), .p2c(adc_q_core[1]));
  sg13g2_IOPadIn pad_adc_q_2 (.pad(adc_q[2]), .p2c(adc_q_core[2]));
  sg13g2_IOPadIn pad_adc_q_3 (.pad(adc_q[3]), .p2c(adc_q_core[3]));
  sg13g2_IOPadIn pad_adc_clk (.pad(adc_clk), .p2c(adc_clk_core));
  (* keep *) sg13g2_IOPadVss pad_vss_west ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_west ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_west ();

  // east edge, south to north
  sg13g2_IOPadOut16mA pad_res_frame (.pad(res_frame), .c2p(res_frame_core));
  sg13g2_IOPadOut16mA pad_res_data_0 (.pad(res_data[0]), .c2p(res_data_core[0]));
  sg13g2_IOPadOut16mA pad_res_data_1 (.pad(res_data[1]), .c2p(res_data_core[1]));
  sg13g2_IOPadOut16mA pad_res_data_2 (.pad(res_data[2]), .c2p(res_data_core[2]));
  sg13g2_IOPadOut16mA pad_res_data_3 (.pad(res_data[3]), .c2p(res_data_core[3]));
  sg13g2_IOPadOut16mA pad_res_clk (.pad(res_clk), .c2p(res_clk_core));
  (* keep *) sg13g2_IOPadVss pad_vss_east ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_east ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_east ();

  // north edge, west to east
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_north ();
  sg13g2_IOPadIn pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_core));
  sg13g2_IOPadIn pad_ring_sync_in (.pad(ring_sync_in), .p2c(ring_sync_in_core));
  sg13g2_IOPadIn pad_ring_data_in (.pad(ring_data_in), .p2c(ring_data_in_core));
  (* keep *) sg13g2_IOPadVss pad_vss_north_mid ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_north_mid ();
  sg13g2_IOPadIn pad_time_mark (.pad(time_mark), .p2c(time_mark_core));
  sg13g2_IOPadIn pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  (* keep *) sg13g2_IOPadVss pad_vss_north_east ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_north_east ();
  sg13g2_IOPadOut16mA pad_ring_sync_out (.pad(ring_sync_out), .c2p(ring_sync_out_core));
  sg13g2_IOPadOut16mA pad_ring_data_out (.pad(ring_data_out), .c2p(ring_data_out_core));

  // south edge, west to east
  sg13g2_IOPadIn pad_tck (.pad(tck), .p2c(tck_core));
  sg13g2_IOPadIn pad_tms (.pad(tms), .p2c(tms_core));
  sg13g2_IOPadIn pad_tdi (.pad(tdi), .p2c(tdi_core));
  sg13g2_IOPadOut4mA pad_tdo (.pad(tdo), .c2p(tdo_core));
  sg13g2_IOPadIn pad_trst_n (.pad(trst_n), .p2c(trst_n_core));
  (* keep *) sg13g2_IOPadVss pad_vss_south_clock ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_south_clock ();
  sg13g2_IOPadIn pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  (* keep *) sg13g2_IOPadVss pad_vss_south_mid ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_south_mid ();
  sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  // Nothing reads the scan inputs until the chains are stitched, so we keep their pads.
  (* keep *) sg13g2_IOPadIn pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadIn pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  (* keep *) sg13g2_IOPadIn pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  sg13g2_IOPadOut4mA pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut4mA pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  /* verilator lint_on PINMISSING */

endmodule
