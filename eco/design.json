{
  "top": "picrite_anc",
  "files": [
    "build/picrite_anc_eco1/src/rtl/anc_sync.sv",
    "build/picrite_anc_eco1/src/rtl/anc_rst_sync.sv",
    "build/picrite_anc_eco1/src/rtl/anc_icg.sv",
    "build/picrite_anc_eco1/src/rtl/anc_copy_reg.sv",
    "build/picrite_anc_eco1/src/rtl/anc_iso_clamp.sv",
    "build/picrite_anc_eco1/src/rtl/anc_lo_table.sv",
    "build/picrite_anc_eco1/src/rtl/anc_notch.sv",
    "build/picrite_anc_eco1/src/rtl/anc_tile.sv",
    "build/picrite_anc_eco1/src/rtl/anc_est_tree.sv",
    "build/picrite_anc_eco1/src/rtl/anc_err_stage.sv",
    "build/picrite_anc_eco1/src/rtl/anc_ahb_slave.sv",
    "build/picrite_anc_eco1/src/rtl/anc_bridge_hclk.sv",
    "build/picrite_anc_eco1/src/rtl/anc_bridge_smp.sv",
    "build/picrite_anc_eco1/src/rtl/anc_smp_regs.sv",
    "build/picrite_anc_eco1/src/rtl/anc_sram.sv",
    "build/picrite_anc_eco1/src/rtl/anc_sram_arbiter.sv",
    "build/picrite_anc_eco1/src/rtl/anc_mbist.sv",
    "build/picrite_anc_eco1/src/rtl/anc_ctx_ctrl.sv",
    "build/picrite_anc_eco1/src/rtl/anc_clip_count.sv",
    "build/picrite_anc_eco1/src/rtl/picrite_anc.sv"
  ],
  "inc": [
    "build/picrite_anc_eco1/src/rtl"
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
      "build/picrite_anc_eco1/src/tb/picrite_anc_tb.sv"
    ],
    "inc": [
      "build/picrite_anc_eco1/src/tb"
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
      "+test=long_gap",
      "+test=clip_count",
      "+test=clip_resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/picrite_anc_eco1/src/model/anc_model.py",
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
