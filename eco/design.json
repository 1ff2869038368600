{
  "top": "lart",
  "files": [
    "build/eco/rtl/lart_pkg.sv",
    "build/eco/rtl/lart.sv",
    "build/eco/rtl/lart_alb.sv",
    "build/eco/rtl/lart_apb.sv",
    "build/eco/rtl/lart_arf.sv",
    "build/eco/rtl/lart_cdc.sv",
    "build/eco/rtl/lart_clock_gate.sv",
    "build/eco/rtl/lart_events.sv",
    "build/eco/rtl/lart_req.sv",
    "build/eco/rtl/lart_reset_sync.sv",
    "build/eco/rtl/lart_result.sv",
    "build/eco/rtl/lart_sram.sv",
    "build/eco/rtl/lart_sync.sv",
    "build/eco/rtl/lart_ualb.sv",
    "build/eco/rtl/lart_walk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "build/eco/tb/lart_sram_fault_pkg.sv",
      "build/eco/tb/lart_ref_pkg.sv",
      "build/eco/tb/lart_tb.sv"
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
  "model": "build/eco/tb/lart_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/lart_func.sdc",
      "flow/lart_shift.sdc"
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
