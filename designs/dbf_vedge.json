{
  "top": "dbf_vedge",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/dbf_vedge.sv",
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
    "top": "burbot_dbf_tb",
    "files": [
      "rtl/burbot_dbf.sv",
      "rtl/dbf_above.sv",
      "rtl/dbf_bs.sv",
      "rtl/dbf_hedge.sv",
      "rtl/dbf_in_port.sv",
      "rtl/dbf_out_port.sv",
      "rtl/dbf_regs.sv",
      "rtl/dbf_reset_sync.sv",
      "rtl/dbf_roi.sv",
      "rtl/dbf_seq.sv",
      "rtl/dbf_sram_256x64.sv",
      "rtl/dbf_wbuf.sv",
      "model/dbf_model_pkg.sv",
      "tb/dbf_stimulus_pkg.sv",
      "tb/burbot_dbf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_vedge",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/x16/vedge/config.mk",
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
