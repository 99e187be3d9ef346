{
  "top": "sopt_tracker",
  "files": [
    "rtl/sync_2ff.sv", "rtl/clock_gate.sv", "rtl/clock_mux.sv", "rtl/buf_sram.sv", "rtl/cov_sram.sv",
    "rtl/lane_rx.sv", "rtl/buf_writer.sv", "rtl/buf_read_mux.sv", "rtl/lane_slots.sv", "rtl/meas_lane.sv",
    "rtl/meas_accum.sv", "rtl/recip.sv", "rtl/update_engine.sv", "rtl/coef_writer.sv",
    "rtl/block_sequencer.sv", "rtl/apb_regs.sv", "rtl/cfg_core.sv", "rtl/sopt_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "lane_clk0", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "lane_clk1", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "lane_clk2", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "lane_clk3", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "sopt_tracker_tb",
    "files": ["rtl/macros/fakeram_256x128.sv", "rtl/macros/fakeram7_64x256.sv", "tb/sopt_tracker_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": [
      "+test=workload +case=tests/cases/workload",
      "+test=traffic +case=tests/cases/worst_pattern",
      "+test=traffic +case=tests/cases/large_q_small_r",
      "+test=resets +case=tests/cases/workload +seed=2",
      "+test=resets +case=tests/cases/large_q_small_r +seed=6",
      "+test=reset_min +case=tests/cases/worst_pattern +seed=3",
      "+test=stopped_lane +case=tests/cases/lane_stopped +stop_lanes=1",
      "+test=case +case=tests/cases/short_block +midpass +seed=4",
      "+test=locked_half +case=tests/cases/locked_half +seed=7",
      "+test=skew +case=tests/cases/lane_skew +seed=5",
      "+test=scan_clock +case=tests/cases/workload",
      "+test=run_phase +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tracker.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
