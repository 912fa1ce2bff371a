{
  "top": "cae_lane",
  "files": [
    "build/r16/src/rtl/cae_clock_gate.v",
    "build/r16/src/rtl/cae_sram_512x32.v",
    "build/r16/src/rtl/cae_sram_256x32.v",
    "build/r16/src/rtl/cae_run_decoder.v",
    "build/r16/src/rtl/cae_lookahead_fifo.v",
    "build/r16/src/rtl/cae_expander.v",
    "build/r16/src/rtl/cae_threshold_join.v",
    "build/r16/src/rtl/cae_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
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
      "build/r16/src/rtl/cae_sync.v",
      "build/r16/src/rtl/cae_reset_sync.v",
      "build/r16/src/rtl/cae_status_hold.v",
      "build/r16/src/rtl/cae_station.v",
      "build/r16/src/rtl/cae_fetch.v",
      "build/r16/src/rtl/cae_prefetch_arbiter.v",
      "build/r16/src/rtl/cae_swath_sequencer.v",
      "build/r16/src/rtl/cae_ring_node.v",
      "build/r16/src/rtl/cae_top.v",
      "build/r16/src/tb/cae_top_tb.sv"
    ],
    "inc": [
      "build/r16/src/tb"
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
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cae_lane/config_r14.mk",
    "sdc": [
      "constraints/cae_lane_r14.func.sdc"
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
