{
  "top": "burbot_dbf",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/burbot_dbf.sv",
    "rtl/dbf_above.sv",
    "rtl/dbf_bs.sv",
    "rtl/dbf_clock_gate.sv",
    "rtl/dbf_filter.sv",
    "rtl/dbf_hedge.sv",
    "rtl/dbf_in_port.sv",
    "rtl/dbf_out_port.sv",
    "rtl/dbf_regs.sv",
    "rtl/dbf_reset_sync.sv",
    "rtl/dbf_roi.sv",
    "rtl/dbf_seq.sv",
    "rtl/dbf_sram_256x64.sv",
    "rtl/dbf_vedge.sv",
    "rtl/dbf_wbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.712,
      "target_ns": 0.712
    },
    {
      "port": "axi_clk",
      "period_ns": 1.424,
      "target_ns": 1.424
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "burbot_dbf_tb",
    "files": [
      "model/dbf_model_pkg.sv",
      "tb/dbf_stimulus_pkg.sv",
      "tb/burbot_dbf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stress +seed=2",
      "+test=stress +seed=3",
      "+test=filter +seed=4",
      "+test=registers +seed=5",
      "+test=core_reset +seed=6",
      "+test=axi_reset +seed=7",
      "+test=both_resets +seed=8",
      "+test=alignment +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dbf_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "dbf_vedge",
    "dbf_hedge"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/x16/top/config.mk",
    "sdc": [
      "constraints/burbot_dbf.sdc"
    ]
  },
  "goal": {
    "figure": "pair_cycles_at_16_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "DBF_LANES=16"
  ]
}
