{
  "top": "kasane_rpu",
  "files": [
    "build/kasane_rpu_fix/src/rtl/rpu_pkg.sv",
    "build/kasane_rpu_fix/src/rtl/rpu_clock_gate.sv",
    "build/kasane_rpu_fix/src/rtl/rpu_reset_sync.sv",
    "build/kasane_rpu_fix/src/rtl/rpu_sync.sv",
    "build/kasane_rpu_fix/src/rtl/rpu_sram_512x64.sv",
    "build/kasane_rpu_fix/src/rtl/rpu_sram_512x32.sv",
    "build/kasane_rpu_fix/src/rtl/rpu_async_fifo.sv",
    "build/kasane_rpu_fix/src/rtl/rpu_sensor_link.sv",
    "build/kasane_rpu_fix/src/rtl/rpu_packet_parser.sv",
    "build/kasane_rpu_fix/src/rtl/rpu_config.sv",
    "build/kasane_rpu_fix/src/rtl/rpu_video_timing.sv",
    "build/kasane_rpu_fix/src/rtl/rpu_pose_fusion.sv",
    "build/kasane_rpu_fix/src/rtl/rpu_line_setup.sv",
    "build/kasane_rpu_fix/src/rtl/rpu_band_fill.sv",
    "build/kasane_rpu_fix/src/rtl/rpu_band_bank.sv",
    "build/kasane_rpu_fix/src/rtl/rpu_mesh.sv",
    "build/kasane_rpu_fix/src/rtl/rpu_sampler.sv",
    "build/kasane_rpu_fix/src/rtl/rpu_compositor.sv",
    "build/kasane_rpu_fix/src/rtl/kasane_rpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 8.6088,
      "target_ns": 8.6088
    },
    {
      "port": "sns_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sns_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kasane_rpu_tb",
    "files": [
      "build/kasane_rpu_fix/src/model/rpu_model_pkg.sv",
      "build/kasane_rpu_fix/src/rtl/rpu_pkg.sv",
      "build/kasane_rpu_fix/src/tb/kasane_rpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges +full",
      "+test=fill_errors",
      "+test=pix_reset",
      "+test=sns_reset",
      "+test=reset_min +seed=3",
      "+test=packets",
      "+test=fusion,fix_burst",
      "+test=timing",
      "+test=imu_latency,conformal_frames,conformal_illegal,conformal_resets,conformal_sustained",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/kasane_rpu_fix/src/model/rpu_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/place.tcl",
    "sdc": [
      "constraints/release_2_1/func_aged.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
