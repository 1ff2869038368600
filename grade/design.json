{
  "top": "lart",
  "files": [
    "build/grade-900/rtl/lart_pkg.sv",
    "build/grade-900/rtl/lart.sv",
    "build/grade-900/rtl/lart_alb.sv",
    "build/grade-900/rtl/lart_apb.sv",
    "build/grade-900/rtl/lart_arf.sv",
    "build/grade-900/rtl/lart_cdc.sv",
    "build/grade-900/rtl/lart_clock_gate.sv",
    "build/grade-900/rtl/lart_events.sv",
    "build/grade-900/rtl/lart_req.sv",
    "build/grade-900/rtl/lart_reset_sync.sv",
    "build/grade-900/rtl/lart_result.sv",
    "build/grade-900/rtl/lart_sram.sv",
    "build/grade-900/rtl/lart_sync.sv",
    "build/grade-900/rtl/lart_ualb.sv",
    "build/grade-900/rtl/lart_walk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lart_tb",
    "files": [
      "build/grade-900/tb/lart_sram_fault_pkg.sv",
      "build/grade-900/tb/lart_ref_pkg.sv",
      "build/grade-900/tb/lart_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=exceptions",
      "+test=purge",
      "+test=hazards",
      "+test=walks",
      "+test=review",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=parity",
      "+test=random +seed=1",
      "+test=alb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/grade-900/tb/lart_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/lart_900_func.sdc",
      "flow/lart_900_shift.sdc"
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
