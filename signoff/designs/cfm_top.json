{
  "top": "cfm_top",
  "files": [
    "rtl/cfm_pkg.sv",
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
    },
    {
      "port": "clk_cfg",
      "period_ns": 15.0,
      "target_ns": 15.0
    },
    {
      "port": "clk_up",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_up_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfm_tb",
    "files": [
      "model/cfm_ref_model.sv",
      "tb/cfm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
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
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "cfm_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cfm_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
