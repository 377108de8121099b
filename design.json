{
  "top": "pfe",
  "files": [
    "rtl/pfe_pkg.sv",
    "rtl/pfe.sv",
    "rtl/pfe_apb_regs.sv",
    "rtl/pfe_bank.sv",
    "rtl/pfe_cdc.sv",
    "rtl/pfe_clock_gate.sv",
    "rtl/pfe_context_group.sv",
    "rtl/pfe_crossbar.sv",
    "rtl/pfe_flush_tracker.sv",
    "rtl/pfe_record_ingress.sv",
    "rtl/pfe_reset_copy.sv",
    "rtl/pfe_reset_sync.sv",
    "rtl/pfe_return.sv",
    "rtl/pfe_secded_decode.sv",
    "rtl/pfe_secded_encode.sv",
    "rtl/pfe_sram_sp256x64.sv",
    "rtl/pfe_sram_tp128x64.sv",
    "rtl/pfe_summary_pipe.sv",
    "rtl/pfe_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "pfe_tb",
    "files": [
      "tb/pfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=lookup",
      "+test=ordering",
      "+test=errors",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=contexts",
      "+test=gates",
      "+test=errors +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pfe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pfe_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
