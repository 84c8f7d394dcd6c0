{
  "top": "lundy_alu",
  "files": [
    "rtl/lundy_xcu_coeff_pkg.sv",
    "rtl/lundy_clock_gate.sv",
    "rtl/lundy_xcu_table.sv",
    "rtl/lundy_xcu.sv",
    "rtl/lundy_fma.sv",
    "rtl/lundy_fma_pair.sv",
    "rtl/lundy_swizzle.sv",
    "rtl/lundy_regfile.sv",
    "rtl/lundy_tile_ctrl.sv",
    "rtl/lundy_tile.sv",
    "rtl/lundy_sync.sv",
    "rtl/lundy_reset_sync.sv",
    "rtl/lundy_issue.sv",
    "rtl/lundy_decode.sv",
    "rtl/lundy_const_store.sv",
    "rtl/lundy_broadcast.sv",
    "rtl/lundy_wport_arbiter.sv",
    "rtl/lundy_load_return.sv",
    "rtl/lundy_export.sv",
    "rtl/lundy_ahb_slave.sv",
    "rtl/lundy_handshake.sv",
    "rtl/lundy_core_regs.sv",
    "rtl/lundy_perf_counters.sv",
    "rtl/lundy_alu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lundy_alu_tb",
    "files": [
      "model/lundy_model_pkg.sv",
      "tb/lundy_alu_tb_pkg.sv",
      "tb/lundy_alu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=credits",
      "+test=resets",
      "+test=clock_stop",
      "+test=ahb_reset_stop",
      "+test=ahb",
      "+test=loads",
      "+test=lanes",
      "+test=fp_edge",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lundy_model_pkg.sv",
  "macros": [
    "lundy_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lundy_alu/config.mk",
    "sdc": [
      "constraints/lundy_alu_func.sdc"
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
