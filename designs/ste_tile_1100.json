{
  "top": "ste_tile",
  "files": [
    "build/metal/tree/rtl/common/clock_gate.sv",
    "build/metal/tree/rtl/common/sync_2ff.sv",
    "build/metal/tree/rtl/common/sram_256x64.sv",
    "build/metal/tree/rtl/common/sram_64x256.sv",
    "build/metal/tree/rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "timescale": "1ns/100fs",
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
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ste_tile_1100.sdc"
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
