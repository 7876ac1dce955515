{
  "top": "lbist_ctrl",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lbist_ctrl_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [
      "tb/vectors"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=reseed",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=busy",
      "+test=windows",
      "+test=schedule",
      "+test=length",
      "+test=seed_queue",
      "+test=handshake",
      "+test=packet_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lbist_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/lbist_ctrl.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shift_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
