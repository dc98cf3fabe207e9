{
  "top": "subarray_corr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/derotator.sv",
    "rtl/lag_line.sv",
    "rtl/diff_product.sv",
    "rtl/tap_history.sv",
    "rtl/segment_lane.sv",
    "rtl/psum_engine.sv",
    "rtl/coeff_store.sv",
    "rtl/warmup_ctrl.sv",
    "rtl/mbist_engine.sv",
    "rtl/subarray_corr.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.1428, "target_ns": 7.1428}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "subarray_corr_tb",
    "files": ["tb/subarray_corr_tb.sv"],
    "inc": [],
    "data": ["tests/cases/subarray_corr"],
    "seconds": 1,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lag_limits",
      "+test=reset_warmup",
      "+test=reconfigure",
      "+test=memory_test",
      "+test=clip_peak",
      "+test=overrun",
      "+test=first_cycle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/compass_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/subarray_corr/config.mk", "sdc": ["constraints/subarray_corr.sdc"]},
  "goal": {"figure": "bench_beam_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
