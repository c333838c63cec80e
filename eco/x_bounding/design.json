{
  "top": "nlm",
  "files": [
    "build/flow/x-bounding/rtl/nlm_sync.v",
    "build/flow/x-bounding/rtl/nlm_reset_sync.v",
    "build/flow/x-bounding/rtl/nlm_clock_gate.v",
    "build/flow/x-bounding/rtl/nlm_sram_256x128.v",
    "build/flow/x-bounding/rtl/nlm_sram_64x28.v",
    "build/flow/x-bounding/rtl/nlm_mbist_collar.v",
    "build/flow/x-bounding/rtl/nlm_mbist.v",
    "build/flow/x-bounding/rtl/nlm_tap.v",
    "build/flow/x-bounding/rtl/nlm_loader.v",
    "build/flow/x-bounding/rtl/nlm_window.v",
    "build/flow/x-bounding/rtl/nlm_slot.v",
    "build/flow/x-bounding/rtl/nlm_lane.v",
    "build/flow/x-bounding/rtl/nlm_candidate_sum.v",
    "build/flow/x-bounding/rtl/nlm_match_control.v",
    "build/flow/x-bounding/rtl/nlm_front.v",
    "build/flow/x-bounding/rtl/nlm_select.v",
    "build/flow/x-bounding/rtl/nlm_weight.v",
    "build/flow/x-bounding/rtl/nlm_aggregate.v",
    "build/flow/x-bounding/rtl/nlm_output.v",
    "build/flow/x-bounding/rtl/nlm.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "tap_tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "tap_trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "nlm_tb",
    "files": ["tests/nlm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=backpressure",
      "+test=readback",
      "+test=mbist",
      "+test=tap",
      "+test=reset_core +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_tap",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=latency"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nlm_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/func.sdc", "constraints/shift.sdc", "constraints/capture.sdc", "constraints/mbist.sdc"]
  },
  "goal": {"figure": "bench_target_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
