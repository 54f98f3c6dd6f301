{
  "top": "hssync",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_sample",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hssync_tb",
    "files": [
      "tb/hssync_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": {
      "TIMING_GAIN_DEFAULT": "16'hAC22",
      "TIMING_GAIN_WRITABLE": "16'hFFFF"
    },
    "plusargs": [
      "+test=workload",
      "+test=acquisition",
      "+test=phases",
      "+test=silence",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_sample",
      "+test=reset_ring",
      "+test=corrections",
      "+test=fifo",
      "+test=polarity"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sync_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hssync_func.sdc"
    ]
  },
  "goal": {
    "figure": "channel_ksym_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
