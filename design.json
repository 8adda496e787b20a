{
  "top": "window_fetch",
  "files": [
    "rtl/wf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/gray_sync.sv",
    "rtl/reset_hold.sv",
    "rtl/reset_edge.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/gated_register.sv",
    "rtl/write_buffer.sv",
    "rtl/burst_record.sv",
    "rtl/axi_read_master.sv",
    "rtl/return_buffer.sv",
    "rtl/partition_geometry.sv",
    "rtl/list_loader.sv",
    "rtl/window_loader.sv",
    "rtl/advance_ctrl.sv",
    "rtl/read_align.sv",
    "rtl/cmd_intake.sv",
    "rtl/config_regs.sv",
    "rtl/lookahead.sv",
    "rtl/fallback_fetch.sv",
    "rtl/pixel_output.sv",
    "rtl/window_fetch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "fabric_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "window_fetch_tb",
    "files": [
      "tb/window_fetch_tb_pkg.sv",
      "tb/axi_read_slave.sv",
      "tb/reset_rules.sv",
      "tb/window_fetch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 23,
    "plusargs": [
      "+test=workload",
      "+test=latency,window_hits",
      "+test=core_reset,reset_ratio",
      "+test=fabric_reset",
      "+test=axi_errors",
      "+test=config_barrier",
      "+test=field_edges,fallback_align",
      "+test=pan,arbiter_turns,scan_assertions,scan_capture",
      "+test=release_race,field_opposite",
      "+test=bi_fallback,high_motion",
      "+test=protocol_corners",
      "+test=rebase_in_row,row_change_hits,ahead_of_window,reset_phases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/window_fetch_tb_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/window_fetch.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
