{
  "top": "corr_chip",
  "files": [
    "rtl/corr_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/pad_ring.sv",
    "rtl/sample_capture.sv",
    "rtl/sample_buffer.sv",
    "rtl/sequencer.sv",
    "rtl/channel_state.sv",
    "rtl/carrier_nco.sv",
    "rtl/wipeoff_lane.sv",
    "rtl/code_nco.sv",
    "rtl/ca_code_gen.sv",
    "rtl/tap_select.sv",
    "rtl/strobe_gen.sv",
    "rtl/tap_adder_tree.sv",
    "rtl/presum_bank.sv",
    "rtl/accum_strip.sv",
    "rtl/epoch_dump.sv",
    "rtl/metric_unit.sv",
    "rtl/result_framer.sv",
    "rtl/ring_port.sv",
    "rtl/config_regs.sv",
    "rtl/time_mark_capture.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mbist_collar.sv",
    "rtl/corr_core.sv",
    "rtl/corr_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.405, "target_ns": 7.405},
    {"port": "adc_clk", "period_ns": 22.216, "target_ns": 22.216},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "corr_chip_tb",
    "files": ["tb/corr_chip_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_chip",
      "+test=reset_tap",
      "+test=reset_capture",
      "+test=reset_datapath",
      "+test=ring",
      "+test=time_mark",
      "+test=epochs_strobe",
      "+test=overrun",
      "+test=max_rate",
      "+test=config_reset",
      "+test=mbist"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/corr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_channel_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
