{
  "top": "sb_credit",
  "files": [
    "rtl/sb_pkg.sv",
    "rtl/sb_clock_gate.sv",
    "rtl/sb_credit*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sb_top_tb",
    "instance": "dut.u_credit",
    "files": [
      "rtl/sb_sync.sv",
      "rtl/sb_data_ram.sv",
      "rtl/sb_bank*.sv",
      "rtl/sb_top*.sv",
      "tb/sb_ref_model.sv",
      "tb/sb_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=coalesce",
      "+test=limits",
      "+test=ring",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5",
      "+test=random +seed=6"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sb_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sb_credit/setup.tcl",
    "sdc": [
      "constraints/sb_credit.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
