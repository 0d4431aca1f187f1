{
  "top": "picrite_anc",
  "files": [
    "rtl/anc_sync.sv",
    "rtl/anc_rst_sync.sv",
    "rtl/anc_icg.sv",
    "rtl/anc_copy_reg.sv",
    "rtl/anc_iso_clamp.sv",
    "rtl/anc_lo_table.sv",
    "rtl/anc_notch.sv",
    "rtl/anc_tile.sv",
    "rtl/anc_est_tree.sv",
    "rtl/anc_err_stage.sv",
    "rtl/anc_ahb_slave.sv",
    "rtl/anc_bridge_hclk.sv",
    "rtl/anc_bridge_smp.sv",
    "rtl/anc_smp_regs.sv",
    "rtl/anc_sram.sv",
    "rtl/anc_sram_arbiter.sv",
    "rtl/anc_mbist.sv",
    "rtl/anc_ctx_ctrl.sv",
    "rtl/picrite_anc.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_smp_n",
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
    "top": "picrite_anc_tb",
    "files": [
      "tb/picrite_anc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=convergence",
      "+test=saturation",
      "+test=ahb",
      "+test=resets",
      "+test=power_cycle",
      "+test=mbist",
      "+test=long_gap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/anc_model.py",
  "macros": [
    "fakeram_256x64",
    "anc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/picrite_anc_func.sdc"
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
