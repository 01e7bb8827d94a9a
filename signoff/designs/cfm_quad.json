{
  "top": "cfm_quad",
  "files": [
    "rtl/cfm_pkg.sv",
    "rtl/cfm_quad.sv",
    "rtl/cfm_dev_channel.sv",
    "rtl/cfm_alloc.sv",
    "rtl/cfm_bank.sv",
    "rtl/cfm_quad_drain.sv",
    "rtl/cfm_sram_1p.sv",
    "rtl/cfm_clk_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "cfm_tb",
    "files": [
      "rtl/cfm_top.sv",
      "rtl/cfm_bcast.sv",
      "rtl/cfm_drain_arb.sv",
      "rtl/cfm_up_fifo.sv",
      "rtl/cfm_upload.sv",
      "rtl/cfm_regs.sv",
      "rtl/cfm_counters.sv",
      "rtl/cfm_clock_root.sv",
      "rtl/cfm_sram_2p.sv",
      "rtl/cfm_clk_mux.sv",
      "rtl/cfm_sync.sv",
      "rtl/cfm_reset_sync.sv",
      "model/cfm_ref_model.sv",
      "tb/cfm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.u_quad0",
    "plusargs": [
      "+test=records +seed=1",
      "+test=records +seed=2",
      "+test=hotspot",
      "+test=all_fail",
      "+test=workload",
      "+test=hold_mid",
      "+test=region",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_up",
      "+test=registers_rev2",
      "+test=drop_phase"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cfm_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cfm_quad/func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
