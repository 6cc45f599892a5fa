{
  "top": "ste_tile",
  "files": [
    "build/w256/tree/rtl/common/clock_gate.sv",
    "build/w256/tree/rtl/common/sync_2ff.sv",
    "build/w256/tree/rtl/common/sram_256x64.sv",
    "build/w256/tree/rtl/common/sram_64x256.sv",
    "build/w256/tree/rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ste_tile_tb",
    "files": [
      "tb/ste_tile_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=jitter",
      "+test=edges",
      "+test=fit",
      "+test=errors",
      "+test=backpressure",
      "+test=reset",
      "+test=ring",
      "+test=jitter +seed=7",
      "+test=errors +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ste_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ste_tile_w256.sdc"
    ]
  },
  "goal": {
    "figure": "bench_node_cycles",
    "claimed": 6500
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}