{
  "top": "compass_acq",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/derotator.sv",
    "rtl/lag_line.sv",
    "rtl/diff_product.sv",
    "rtl/tap_history.sv",
    "rtl/segment_lane.sv",
    "rtl/psum_engine.sv",
    "rtl/coeff_store.sv",
    "rtl/warmup_ctrl.sv",
    "rtl/mbist_engine.sv",
    "rtl/subarray_corr.sv",
    "rtl/phasor_rom.sv",
    "rtl/nco.sv",
    "rtl/phasor_fanout.sv",
    "rtl/fe_pocket.sv",
    "rtl/sample_fanout.sv",
    "rtl/combiner.sv",
    "rtl/capture.sv",
    "rtl/capture_mbist.sv",
    "rtl/refine.sv",
    "rtl/track_loop.sv",
    "rtl/result_stream.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/tap_ctrl.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/compass_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.1428, "target_ns": 7.1428},
    {"port": "rp_clk", "period_ns": 50.0, "target_ns": 50.0},
    {"port": "tp_tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rp_rst_n", "active": "low", "sync": false},
    {"port": "tp_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "compass_acq_tb",
    "files": ["tb/rp_master.sv", "tb/jtag_driver.sv", "tb/dm_sink.sv", "tb/compass_acq_tb.sv"],
    "inc": [],
    "data": ["tests/cases/compass_acq"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capture",
      "+test=warmup",
      "+test=resets",
      "+test=mbist",
      "+test=stream",
      "+test=tap",
      "+test=shift",
      "+test=overrun",
      "+test=admission",
      "+test=oscillator"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/compass_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "subarray_corr"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/compass_acq/config.mk", "sdc": ["constraints/compass_acq.sdc"]},
  "goal": {"figure": "bench_beam_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
