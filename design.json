{
  "top": "rpe",
  "files": [
    "rtl/rpe_sync.sv",
    "rtl/rpe_reset_sync.sv",
    "rtl/rpe_clock_gate.sv",
    "rtl/rpe_sram_512x32.sv",
    "rtl/rpe_sram_256x64.sv",
    "rtl/rpe_stripe_front.sv",
    "rtl/rpe_centroid_div.sv",
    "rtl/rpe_candidate_net.sv",
    "rtl/rpe_rail_memory.sv",
    "rtl/rpe_residual.sv",
    "rtl/rpe_pose_pkg.sv",
    "rtl/rpe_pose_mac.sv",
    "rtl/rpe_pose_divider.sv",
    "rtl/rpe_pose_program.sv",
    "rtl/rpe_pose_registers.sv",
    "rtl/rpe_pose_filter.sv",
    "rtl/rpe_window_rail.sv",
    "rtl/rpe_window_gen.sv",
    "rtl/rpe_host_rx.sv",
    "rtl/rpe_async_fifo.sv",
    "rtl/rpe_config.sv",
    "rtl/rpe_meas_tx.sv",
    "rtl/rpe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "clk_fabric", "period_ns": 16.0, "target_ns": 16.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fabric_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rpe_tb",
    "files": [
      "tb/rpe_tb_pkg.sv",
      "tb/rpe_tb_camera.sv",
      "tb/rpe_tb_monitor.sv",
      "tb/rpe_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=hidden_stripe",
      "+test=profile_load",
      "+test=skew",
      "+test=absent_rail",
      "+test=host_backlog +test_mode=1",
      "+test=cut_frame",
      "+test=negative_pivot",
      "+test=gauge_bands",
      "+test=cut_twice"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rpe_model/__init__.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
