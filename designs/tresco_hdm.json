{
  "top": "tresco_hdm",
  "files": [
    "rtl/hdm_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/lane/*.sv",
    "rtl/config/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tresco_hdm_tb",
    "files": [
      "model/hdm_ref_model.sv",
      "tb/hdm_tb_env.sv",
      "tb/tresco_hdm_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=regs",
      "+test=decode,drain_pairing",
      "+test=tracker,tracker_held",
      "+test=backpressure",
      "+test=lines",
      "+test=core_reset,reset_response",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=sustained_workload",
      "+test=random,random,random,weak_window,poison,err_target +seed=1",
      "+test=reset_min,reset_first_access",
      "+test=reset_transfer,reset_random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hdm_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x21",
    "fakeregfile_32x46",
    "hdm_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tresco_hdm/setup.tcl",
    "sdc": [
      "constraints/tresco_hdm/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_headers_per_kcycle",
    "claimed": 2000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
