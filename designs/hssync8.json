{
  "top": "hssync8",
  "files": [
    "rtl/*.v",
    "rtl/hssync8/hssync8.v"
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
    "top": "hssync8_tb",
    "files": [
      "tb/hssync8/hssync8_tb.sv"
    ],
    "inc": [
      "tb/hssync8",
      "tb"
    ],
    "data": [
      "tests/cases/hssync8"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=acquisition",
      "+test=polarity",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=corrections",
      "+test=fifo",
      "+test=a53",
      "+test=edges"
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
