{
  "top": "ste_trk",
  "files": [
    "build/w256/tree/rtl/common/*.sv",
    "build/w256/tree/rtl/tile/*.sv",
    "build/w256/tree/rtl/top/*.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ste_trk_tb",
    "files": [
      "build/w256/tree/tb/trk_axi_memory.sv",
      "build/w256/tree/tb/trk_load_checker.sv",
      "build/w256/tree/tb/trk_ring_driver.sv",
      "build/w256/tree/tb/trk_regulator.sv",
      "build/w256/tree/tb/trk_beam_checker.sv",
      "build/w256/tree/tb/ste_trk_tb.sv"
    ],
    "inc": [
      "build/w256/tree/tests/cases"
    ],
    "data": [
      "build/w256/tree/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=jitter",
      "+test=seeds",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=power",
      "+test=glitch",
      "+test=errors",
      "+test=abort",
      "+test=table_words",
      "+test=lost_runs",
      "+test=scan_power"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/w256/tree/model/ste_model.py",
  "macros": [
    "fakeram7_64x256",
    "ste_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ste_trk_w256.sdc"
    ]
  },
  "goal": {
    "figure": "bench_node_cycles",
    "claimed": 6500
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An extension to JTAG for at-speed debug on a system"
    ]
  }
}