{
  "top": "mirabelle_dfe",
  "files": [
    "rtl/cell_sync2.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_lockup.sv",
    "rtl/mem_1p_wrap.sv",
    "rtl/mem_2p_wrap.sv",
    "rtl/in_fifo.sv",
    "rtl/out_fifo.sv",
    "rtl/spi_regs.sv",
    "rtl/mbist.sv",
    "rtl/jtag_tap.sv",
    "rtl/test_ctrl.sv",
    "rtl/ffe.sv",
    "rtl/fbe.sv",
    "rtl/slicer.sv",
    "rtl/grad_lane.sv",
    "rtl/kalman.sv",
    "rtl/coef_ctrl.sv",
    "rtl/lock_mon.sv",
    "rtl/dfe_core.sv",
    "rtl/mirabelle_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "sym_clk",
      "period_ns": 92.92,
      "target_ns": 92.92
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_mirabelle",
    "files": [
      "tb/tb_mirabelle.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+period_ns=7.519 +test=gradients",
      "+test=step",
      "+test=syncfault",
      "+test=invalid",
      "+test=reset_core",
      "+test=reset_tap",
      "+test=spi",
      "+test=tap",
      "+test=scan",
      "+test=overflow",
      "+test=levels"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "bondpad_70x70"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
