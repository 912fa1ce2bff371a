{
  "top": "cae_lane",
  "files": [
    "build/1k/src/rtl/cae_clock_gate.v",
    "build/1k/src/rtl/cae_sram_1024x32.v",
    "build/1k/src/rtl/cae_sram_256x32.v",
    "build/1k/src/rtl/cae_run_decoder.v",
    "build/1k/src/rtl/cae_lookahead_fifo.v",
    "build/1k/src/rtl/cae_expander.v",
    "build/1k/src/rtl/cae_threshold_join.v",
    "build/1k/src/rtl/cae_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cae_top_tb",
    "files": [
      "build/1k/src/rtl/cae_sync.v",
      "build/1k/src/rtl/cae_reset_sync.v",
      "build/1k/src/rtl/cae_status_hold.v",
      "build/1k/src/rtl/cae_station.v",
      "build/1k/src/rtl/cae_fetch.v",
      "build/1k/src/rtl/cae_prefetch_arbiter.v",
      "build/1k/src/rtl/cae_swath_sequencer.v",
      "build/1k/src/rtl/cae_ring_node.v",
      "build/1k/src/rtl/cae_top.v",
      "build/1k/src/tb/cae_top_tb.sv"
    ],
    "inc": [
      "build/1k/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=errors",
      "+test=late_fill",
      "+test=commit_fill",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min +seed=7 +verilator+rand+reset+2",
      "+test=reset_commit",
      "+test=reset_snapshot",
      "+test=stalls +seed=3",
      "+test=cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/cae_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cae_lane/config_1k.mk",
    "sdc": [
      "constraints/cae_lane_1k.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
