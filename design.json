{
  "top": "dsd2pcm",
  "files": [
    "rtl/d2p_filter_pkg.sv",
    "rtl/d2p_sync.sv",
    "rtl/d2p_reset_sync.sv",
    "rtl/d2p_clock_gate.sv",
    "rtl/d2p_sram_window.sv",
    "rtl/d2p_sram_table.sv",
    "rtl/d2p_window_store.sv",
    "rtl/d2p_table_store.sv",
    "rtl/d2p_media_capture.sv",
    "rtl/d2p_time_base.sv",
    "rtl/d2p_ingress.sv",
    "rtl/d2p_sequencer.sv",
    "rtl/d2p_lane.sv",
    "rtl/d2p_interpolator.sv",
    "rtl/d2p_egress.sv",
    "rtl/dsd2pcm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_media",
      "period_ns": 44.289,
      "target_ns": 44.289
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_media_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsd2pcm_tb",
    "files": [
      "rtl/d2p_filter_pkg.sv",
      "tb/d2p_model.sv",
      "tb/d2p_bench_pkg.sv",
      "tb/dsd2pcm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/partial_sums.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=2",
      "+test=core_reset",
      "+test=media_reset",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_sweep +seed=2",
      "+test=ingress_reset",
      "+test=backpressure",
      "+test=table_load",
      "+test=time_base",
      "+test=malformed",
      "+test=full_scale"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/d2p_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/dsd2pcm.sdc"
    ]
  },
  "goal": {
    "figure": "instants_per_second",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
