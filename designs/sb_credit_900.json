{
  "top": "sb_credit",
  "files": [
    "build/counter/rtl/sb_pkg.sv",
    "build/counter/rtl/sb_clock_gate.sv",
    "build/counter/rtl/sb_credit*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.11,
      "target_ns": 1.11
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
      "build/counter/rtl/sb_sync.sv",
      "build/counter/rtl/sb_data_ram.sv",
      "build/counter/rtl/sb_bank*.sv",
      "build/counter/rtl/sb_top*.sv",
      "build/counter/tb/sb_ref_model.sv",
      "build/counter/tb/sb_top_tb.sv"
    ],
    "inc": [
      "build/counter/tb"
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
      "+test=counter",
      "+test=counter_writes",
      "+test=counter_resets +ring_start_ns=1.3",
      "+test=random +seed=1",
      "+test=counter_random +seed=2 +ring_start_ns=0.7",
      "+test=counter_random +seed=3 +ring_period_ns=10.004"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/counter/tb/sb_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sb_credit/grade_900.tcl",
    "sdc": [
      "constraints/sb_credit_900.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
