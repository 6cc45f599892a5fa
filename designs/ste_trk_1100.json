{
  "top": "ste_trk",
  "files": [
    "build/metal/tree/rtl/common/*.sv",
    "build/metal/tree/rtl/tile/*.sv",
    "build/metal/tree/rtl/top/*.sv"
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
      "build/metal/tree/tb/trk_axi_memory.sv",
      "build/metal/tree/tb/trk_load_checker.sv",
      "build/metal/tree/tb/trk_ring_driver.sv",
      "build/metal/tree/tb/trk_regulator.sv",
      "build/metal/tree/tb/trk_beam_checker.sv",
      "build/metal/tree/tb/ste_trk_tb.sv"
    ],
    "inc": [
      "build/metal/tree/tests/cases"
    ],
    "data": [
      "build/metal/tree/tests/cases"
    ],
    "timescale": "1ns/100fs",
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
  "model": "build/metal/tree/model/ste_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram_256x128",
    "ste_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ste_trk_1100.sdc"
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
