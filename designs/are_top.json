{
  "top": "are_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "are_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reorder",
      "+test=errors",
      "+test=float",
      "+test=enables",
      "+test=mcast",
      "+test=smallest",
      "+test=registers",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_transfer"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/are_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "are_lane",
    "are_combine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile.flow",
    "sdc": [
      "constraints/are_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
