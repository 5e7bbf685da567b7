{
  "top": "hdm_lane",
  "files": [
    "rtl/hdm_pkg.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lane_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tresco_hdm_tb",
    "files": [
      "rtl/lib/*.sv",
      "rtl/config/*.sv",
      "rtl/top/*.sv",
      "model/hdm_ref_model.sv",
      "tb/hdm_tb_env.sv",
      "tb/tresco_hdm_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": [
      "+test=regs",
      "+test=decode",
      "+test=tracker",
      "+test=backpressure",
      "+test=lines",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=sustained_workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hdm_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/hdm_lane/setup.tcl",
    "sdc": [
      "constraints/hdm_lane/func.sdc"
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
