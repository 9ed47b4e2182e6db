{
  "top": "woodbridge_trs",
  "files": [
    "build/rev5/src/rtl/trs_pkg.sv",
    "build/rev5/src/rtl/trs_sync.sv",
    "build/rev5/src/rtl/trs_clock_gate.sv",
    "build/rev5/src/rtl/trs_sram_512x32.sv",
    "build/rev5/src/rtl/trs_iso_lo.sv",
    "build/rev5/src/rtl/trs_iso_hi.sv",
    "build/rev5/src/rtl/trs_cfg_shadow.sv",
    "build/rev5/src/rtl/trs_binner.sv",
    "build/rev5/src/rtl/trs_win_seq.sv",
    "build/rev5/src/rtl/trs_lane.sv",
    "build/rev5/src/rtl/trs_l3_xbar.sv",
    "build/rev5/src/rtl/trs_merger.sv",
    "build/rev5/src/rtl/trs_mbist.sv",
    "build/rev5/src/rtl/trs_seed_core.sv",
    "build/rev5/src/rtl/trs_port_in.sv",
    "build/rev5/src/rtl/trs_port_out.sv",
    "build/rev5/src/rtl/trs_pwr_ctrl.sv",
    "build/rev5/src/rtl/trs_ahb_regs.sv",
    "build/rev5/src/rtl/woodbridge_trs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_woodbridge_trs",
    "files": [
      "build/rev5/src/tb/tb_trs_pkg.sv",
      "build/rev5/src/tb/tb_ahb_master.sv",
      "build/rev5/src/tb/tb_stream_source.sv",
      "build/rev5/src/tb/tb_woodbridge_trs.sv"
    ],
    "inc": [],
    "data": [
      "build/rev5/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=reference,tracks,half_tracks,quarter_tracks +case_root=build/rev5/src/tests/cases",
      "+test=power +case=full_occupancy +case_root=build/rev5/src/tests/cases",
      "+test=random +case=random_1,random_2,random_3,random_4,no_region +case_root=build/rev5/src/tests/cases",
      "+test=backpressure +case=reference,dense_window,random_3,dense_lanes +case_root=build/rev5/src/tests/cases",
      "+test=reset_alone,reset_reads +case=small,no_hits +case_root=build/rev5/src/tests/cases",
      "+test=reset_all +case=small +case_root=build/rev5/src/tests/cases",
      "+test=power_down +case=small,reference +case_root=build/rev5/src/tests/cases",
      "+test=cut +case=small +case_root=build/rev5/src/tests/cases",
      "+test=config,apply_reset +case=small,config_b,random_1 +case_root=build/rev5/src/tests/cases",
      "+test=bist +case=small +case_root=build/rev5/src/tests/cases",
      "+test=overflow +case=overflow,full_bins,seeds_65535,seeds_65536 +watchdog_us=4100 +case_root=build/rev5/src/tests/cases",
      "+test=directed +case=first_slots,wide_windows,busy_banks,far_near +case_root=build/rev5/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rev5/src/model/trs_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/woodbridge_trs.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
