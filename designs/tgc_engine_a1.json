{
  "top": "tgc_engine",
  "files": [
    "build/a1/src/rtl/tgc_clock_gate.v",
    "build/a1/src/rtl/tgc_sync.v",
    "build/a1/src/rtl/tgc_reset_sync.v",
    "build/a1/src/rtl/tgc_element_bank.v",
    "build/a1/src/rtl/tgc_lane.v",
    "build/a1/src/rtl/tgc_tile_control.v",
    "build/a1/src/rtl/tgc_subaperture_sum.v",
    "build/a1/src/rtl/tgc_tile.v",
    "build/a1/src/rtl/tgc_sram_256x32.v",
    "build/a1/src/rtl/tgc_sample_input.v",
    "build/a1/src/rtl/tgc_line_control.v",
    "build/a1/src/rtl/tgc_slope_fetch.v",
    "build/a1/src/rtl/tgc_sum_output.v",
    "build/a1/src/rtl/tgc_ring_station.v",
    "build/a1/src/rtl/tgc_ring_bridge.v",
    "build/a1/src/rtl/tgc_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tgc_engine_tb",
    "files": [
      "build/a1/src/tb/tgc_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/a1"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=zones",
      "+test=saturation",
      "+test=ring_frames",
      "+test=commit_rules",
      "+test=commit_sweep",
      "+test=line_errors",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=reset_sweep_core",
      "+test=reset_sweep_ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/a1/src/model/tgc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "tgc_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tgc_engine/config.mk",
    "sdc": [
      "constraints/tgc_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_element_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
