{
  "top": "eacc",
  "files": [
    "build/acc_force/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "rd_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rd_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eacc_tb",
    "files": [
      "build/acc_force/src/model/fakeregfile_128x64.sv",
      "build/acc_force/src/model/eacc_model.sv",
      "build/acc_force/src/tb/eacc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ui_step",
      "+test=levels",
      "+test=patterns",
      "+test=r8_bins",
      "+test=counters",
      "+test=control",
      "+test=reset_alone",
      "+test=reset_all",
      "+test=reset_sweep",
      "+test=port",
      "+test=port_refresh"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/acc_force/src/model/eacc_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/eacc_func.sdc"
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
