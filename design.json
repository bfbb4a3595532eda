{
  "top": "kasane_rpu",
  "files": [
    "rtl/rpu_pkg.sv",
    "rtl/rpu_clock_gate.sv",
    "rtl/rpu_reset_sync.sv",
    "rtl/rpu_sync.sv",
    "rtl/rpu_sram_512x64.sv",
    "rtl/rpu_sram_512x32.sv",
    "rtl/rpu_async_fifo.sv",
    "rtl/rpu_sensor_link.sv",
    "rtl/rpu_packet_parser.sv",
    "rtl/rpu_config.sv",
    "rtl/rpu_video_timing.sv",
    "rtl/rpu_pose_fusion.sv",
    "rtl/rpu_line_setup.sv",
    "rtl/rpu_band_fill.sv",
    "rtl/rpu_band_bank.sv",
    "rtl/rpu_mesh.sv",
    "rtl/rpu_sampler.sv",
    "rtl/rpu_compositor.sv",
    "rtl/kasane_rpu.sv"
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
      "model/rpu_model_pkg.sv",
      "rtl/rpu_pkg.sv",
      "tb/kasane_rpu_tb.sv"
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
      "+test=fusion",
      "+test=timing",
      "+test=imu_latency",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rpu_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/place.tcl",
    "sdc": [
      "constraints/modes/func_aged.sdc"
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
