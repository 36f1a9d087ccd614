{
  "top": "dbf_hedge",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/dbf_hedge.sv",
    "rtl/dbf_filter.sv",
    "rtl/dbf_clock_gate.sv"
  ],
  "inc": [],
  "defines": [
    "DBF_LANES=16"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.712,
      "target_ns": 0.712
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "engine_tb",
    "files": [
      "model/dbf_model_pkg.sv",
      "tests/engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": [
      "DBF_HEDGE"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3",
      "+test=same +seed=4",
      "+test=own +seed=5",
      "+test=mixed +seed=6"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dbf_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/x16/hedge/config.mk",
    "sdc": [
      "constraints/dbf_engine.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
