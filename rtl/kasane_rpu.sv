// ============================================================================
// kasane_rpu.sv  Kasane-RPU conformal symbology renderer top level
// ============================================================================

module kasane_rpu #(
  parameter int DEPTH = rpu_pkg::POSE_HISTORY_DEPTH
) (
  input  logic        pix_clk,
  input  logic        sns_clk,
  input  logic        pix_rst_n,
  input  logic        sns_rst_n,

  input  logic [63:0] fs_tdata,
  input  logic        fs_tvalid,
  input  logic        fs_tlast,
  input  logic        fs_tuser,
  output logic        fs_tready,

  input  logic [31:0] sns_tdata,
  input  logic        sns_tvalid,
  input  logic        sns_tlast,
  output logic        sns_tready,

  output logic [7:0]  px_data,
  output logic        px_de,
  output logic        px_hsync,
  output logic        px_vsync,

  input  logic        scan_en,
  input  logic        test_mode,
  // Read only by the chains that are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  logic pix_rst_sync_n;

  rpu_reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_rst_sync_n)
  );

  assign scan_out = 8'd0;

  // ==========================================================================
  // Sensor link, parser and configuration
  // ==========================================================================

  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;
  logic        beat_ready;
  logic        link_clear;

  rpu_sensor_link u_sensor_link (
    .sns_clk    (sns_clk),
    .pix_clk    (pix_clk),
    .sns_rst_n  (sns_rst_n),
    .pix_rst_n  (pix_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .sns_tdata  (sns_tdata),
    .sns_tvalid (sns_tvalid),
    .sns_tlast  (sns_tlast),
    .sns_tready (sns_tready),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .beat_ready (beat_ready),
    .link_clear (link_clear)
  );

  logic        imu_valid;
  logic [71:0] imu_delta;
  logic        fix_valid;
  logic [71:0] fix_pose;
  logic [15:0] fix_latency;
  logic        cfg_wr_valid;
  logic [7:0]  cfg_wr_addr;
  logic [23:0] cfg_wr_data;
  logic        mesh_wr_valid;
  logic [5:0]  mesh_wr_col;
  logic [4:0]  mesh_wr_row;
  logic [31:0] mesh_wr_data;
  logic        mesh_wr_ready;

  rpu_packet_parser u_parser (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .scan_en       (scan_en),
    .link_clear    (link_clear),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_ready    (beat_ready),
    .imu_valid     (imu_valid),
    .imu_delta     (imu_delta),
    .fix_valid     (fix_valid),
    .fix_pose      (fix_pose),
    .fix_latency   (fix_latency),
    .cfg_wr_valid  (cfg_wr_valid),
    .cfg_wr_addr   (cfg_wr_addr),
    .cfg_wr_data   (cfg_wr_data),
    .mesh_wr_valid (mesh_wr_valid),
    .mesh_wr_col   (mesh_wr_col),
    .mesh_wr_row   (mesh_wr_row),
    .mesh_wr_data  (mesh_wr_data),
    .mesh_wr_ready (mesh_wr_ready)
  );

  logic        frame_start;
  logic        cfg_enable;
  logic        cfg_mesh_en;
  logic [11:0] cfg_h_total;
  logic [10:0] cfg_v_active;
  logic [11:0] cfg_v_total;
  logic [11:0] cfg_hsync_start;
  logic [11:0] cfg_hsync_end;
  logic [11:0] cfg_vsync_start;
  logic [11:0] cfg_vsync_end;
  logic [15:0] cfg_px_scale;
  logic [15:0] cfg_lead;
  logic [3:0]  cfg_fusion_shift;

  rpu_config u_config (
    .clk              (pix_clk),
    .rst_n            (pix_rst_sync_n),
    .scan_en          (scan_en),
    .cfg_wr_valid     (cfg_wr_valid),
    .cfg_wr_addr      (cfg_wr_addr),
    .cfg_wr_data      (cfg_wr_data),
    .frame_start      (frame_start),
    .cfg_enable       (cfg_enable),
    .cfg_mesh_en      (cfg_mesh_en),
    .cfg_h_total      (cfg_h_total),
    .cfg_v_active     (cfg_v_active),
    .cfg_v_total      (cfg_v_total),
    .cfg_hsync_start  (cfg_hsync_start),
    .cfg_hsync_end    (cfg_hsync_end),
    .cfg_vsync_start  (cfg_vsync_start),
    .cfg_vsync_end    (cfg_vsync_end),
    .cfg_px_scale     (cfg_px_scale),
    .cfg_lead         (cfg_lead),
    .cfg_fusion_shift (cfg_fusion_shift)
  );

  // ==========================================================================
  // Pose fusion and line setup
  // ==========================================================================

  logic [71:0] pose;
  logic        seeded;
  logic        pose_take;
  logic [10:0] setup_y;
  logic [71:0] render_pose;
  logic [31:0] ls_u0;
  logic [31:0] ls_v0;
  logic [31:0] ls_du;
  logic [31:0] ls_dv;
  logic        ls_visible;

  rpu_pose_fusion #(
    .DEPTH (DEPTH)
  ) u_pose_fusion (
    .clk              (pix_clk),
    .rst_n            (pix_rst_sync_n),
    .scan_en          (scan_en),
    .imu_valid        (imu_valid),
    .imu_delta        (imu_delta),
    .fix_valid        (fix_valid),
    .fix_pose         (fix_pose),
    .fix_latency      (fix_latency),
    .cfg_lead         (cfg_lead),
    .cfg_fusion_shift (cfg_fusion_shift),
    .pose             (pose),
    .seeded           (seeded)
  );

  rpu_line_setup u_line_setup (
    .clk          (pix_clk),
    .rst_n        (pix_rst_sync_n),
    .scan_en      (scan_en),
    .pose_take    (pose_take),
    .setup_y      (setup_y),
    .pose         (pose),
    .seeded       (seeded),
    .render_pose  (render_pose),
    .cfg_px_scale (cfg_px_scale),
    .ls_u0        (ls_u0),
    .ls_v0        (ls_v0),
    .ls_du        (ls_du),
    .ls_dv        (ls_dv),
    .ls_visible   (ls_visible)
  );

  // ==========================================================================
  // Video timing
  // ==========================================================================

  logic fill_restart;
  logic mesh_start;
  logic line_start;
  logic win_preload;
  logic win_line;
  logic de_next;
  logic hsync_next;
  logic vsync_next;

  rpu_video_timing u_video_timing (
    .clk             (pix_clk),
    .rst_n           (pix_rst_sync_n),
    .cfg_enable      (cfg_enable),
    .cfg_h_total     (cfg_h_total),
    .cfg_v_active    (cfg_v_active),
    .cfg_v_total     (cfg_v_total),
    .cfg_hsync_start (cfg_hsync_start),
    .cfg_hsync_end   (cfg_hsync_end),
    .cfg_vsync_start (cfg_vsync_start),
    .cfg_vsync_end   (cfg_vsync_end),
    .frame_start     (frame_start),
    .fill_restart    (fill_restart),
    .pose_take       (pose_take),
    .setup_y         (setup_y),
    .mesh_start      (mesh_start),
    .line_start      (line_start),
    .win_preload     (win_preload),
    .win_line        (win_line),
    .de_next         (de_next),
    .hsync_next      (hsync_next),
    .vsync_next      (vsync_next)
  );

  // ==========================================================================
  // Band fill
  // ==========================================================================

  logic [7:0]   fill_wr_en;
  logic [8:0]   fill_wr_addr;
  logic [63:0]  fill_wr_data;
  logic [47:0]  slot_valid;
  logic [287:0] slot_tag;

  rpu_band_fill u_band_fill (
    .clk          (pix_clk),
    .rst_n        (pix_rst_sync_n),
    .scan_en      (scan_en),
    .fs_tdata     (fs_tdata),
    .fs_tvalid    (fs_tvalid),
    .fs_tlast     (fs_tlast),
    .fs_tuser     (fs_tuser),
    .fs_tready    (fs_tready),
    .fill_restart (fill_restart),
    .win_preload  (win_preload),
    .win_line     (win_line),
    .cfg_v_active (cfg_v_active),
    .render_pose  (render_pose),
    .wr_en        (fill_wr_en),
    .wr_addr      (fill_wr_addr),
    .wr_data      (fill_wr_data),
    .slot_valid   (slot_valid),
    .slot_tag     (slot_tag)
  );

  // ==========================================================================
  // Distortion mesh
  // ==========================================================================

  logic [31:0] mesh_ox;
  logic [31:0] mesh_oy;

  rpu_mesh u_mesh (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .scan_en       (scan_en),
    .cfg_mesh_en   (cfg_mesh_en),
    .mesh_start    (mesh_start),
    .line_y        (setup_y),
    .mesh_wr_valid (mesh_wr_valid),
    .mesh_wr_col   (mesh_wr_col),
    .mesh_wr_row   (mesh_wr_row),
    .mesh_wr_data  (mesh_wr_data),
    .mesh_wr_ready (mesh_wr_ready),
    .offset_x      (mesh_ox),
    .offset_y      (mesh_oy)
  );

  // ==========================================================================
  // Samplers
  // ==========================================================================

  logic [3:0]  l0_rd_en;
  logic [35:0] l0_rd_addr;
  logic [3:0]  l0_tap_a;
  logic [3:0]  l0_tap_b;
  logic [3:0]  l0_nibble;
  logic [15:0] l0_pix_a;
  logic [15:0] l0_pix_b;
  logic [11:0] l0_value;

  rpu_sampler u_sampler_l0 (
    .clk          (pix_clk),
    .rst_n        (pix_rst_sync_n),
    .scan_en      (scan_en),
    .line_start   (line_start),
    .line_y       (setup_y),
    .line_u0      (ls_u0),
    .line_v0      (ls_v0),
    .line_du      (ls_du),
    .line_dv      (ls_dv),
    .line_visible (ls_visible),
    .mesh_ox      (mesh_ox),
    .mesh_oy      (mesh_oy),
    .slot_valid   (slot_valid[23:0]),
    .slot_tag     (slot_tag[143:0]),
    .bank_rd_en   (l0_rd_en),
    .bank_rd_addr (l0_rd_addr),
    .bank_tap_a   (l0_tap_a),
    .bank_tap_b   (l0_tap_b),
    .bank_nibble  (l0_nibble),
    .bank_pix_a   (l0_pix_a),
    .bank_pix_b   (l0_pix_b),
    .value        (l0_value)
  );

  logic [3:0]  l1_rd_en;
  logic [35:0] l1_rd_addr;
  logic [3:0]  l1_tap_a;
  logic [3:0]  l1_tap_b;
  logic [3:0]  l1_nibble;
  logic [15:0] l1_pix_a;
  logic [15:0] l1_pix_b;
  logic [11:0] l1_value;

  // Screen-fixed layer takes the identity line
  rpu_sampler u_sampler_l1 (
    .clk          (pix_clk),
    .rst_n        (pix_rst_sync_n),
    .scan_en      (scan_en),
    .line_start   (line_start),
    .line_y       (setup_y),
    .line_u0      (32'd0),
    .line_v0      ({5'b0, setup_y, 16'b0}),
    .line_du      (32'd65536),
    .line_dv      (32'd0),
    .line_visible (1'b1),
    .mesh_ox      (mesh_ox),
    .mesh_oy      (mesh_oy),
    .slot_valid   (slot_valid[47:24]),
    .slot_tag     (slot_tag[287:144]),
    .bank_rd_en   (l1_rd_en),
    .bank_rd_addr (l1_rd_addr),
    .bank_tap_a   (l1_tap_a),
    .bank_tap_b   (l1_tap_b),
    .bank_nibble  (l1_nibble),
    .bank_pix_a   (l1_pix_a),
    .bank_pix_b   (l1_pix_b),
    .value        (l1_value)
  );

  // ==========================================================================
  // Band banks
  // ==========================================================================

  rpu_band_bank u_bank_l0_r0_w0 (
    .clk       (pix_clk),
    .rst_n     (pix_rst_sync_n),
    .scan_en   (scan_en),
    .rd_en     (l0_rd_en[0]),
    .rd_addr   (l0_rd_addr[8:0]),
    .rd_tap_a  (l0_tap_a[0]),
    .rd_tap_b  (l0_tap_b[0]),
    .rd_nibble (l0_nibble),
    .wr_en     (fill_wr_en[0]),
    .wr_addr   (fill_wr_addr),
    .wr_data   (fill_wr_data),
    .pix_a     (l0_pix_a[3:0]),
    .pix_b     (l0_pix_b[3:0])
  );

  rpu_band_bank u_bank_l0_r0_w1 (
    .clk       (pix_clk),
    .rst_n     (pix_rst_sync_n),
    .scan_en   (scan_en),
    .rd_en     (l0_rd_en[1]),
    .rd_addr   (l0_rd_addr[17:9]),
    .rd_tap_a  (l0_tap_a[1]),
    .rd_tap_b  (l0_tap_b[1]),
    .rd_nibble (l0_nibble),
    .wr_en     (fill_wr_en[1]),
    .wr_addr   (fill_wr_addr),
    .wr_data   (fill_wr_data),
    .pix_a     (l0_pix_a[7:4]),
    .pix_b     (l0_pix_b[7:4])
  );

  rpu_band_bank u_bank_l0_r1_w0 (
    .clk       (pix_clk),
    .rst_n     (pix_rst_sync_n),
    .scan_en   (scan_en),
    .rd_en     (l0_rd_en[2]),
    .rd_addr   (l0_rd_addr[26:18]),
    .rd_tap_a  (l0_tap_a[2]),
    .rd_tap_b  (l0_tap_b[2]),
    .rd_nibble (l0_nibble),
    .wr_en     (fill_wr_en[2]),
    .wr_addr   (fill_wr_addr),
    .wr_data   (fill_wr_data),
    .pix_a     (l0_pix_a[11:8]),
    .pix_b     (l0_pix_b[11:8])
  );

  rpu_band_bank u_bank_l0_r1_w1 (
    .clk       (pix_clk),
    .rst_n     (pix_rst_sync_n),
    .scan_en   (scan_en),
    .rd_en     (l0_rd_en[3]),
    .rd_addr   (l0_rd_addr[35:27]),
    .rd_tap_a  (l0_tap_a[3]),
    .rd_tap_b  (l0_tap_b[3]),
    .rd_nibble (l0_nibble),
    .wr_en     (fill_wr_en[3]),
    .wr_addr   (fill_wr_addr),
    .wr_data   (fill_wr_data),
    .pix_a     (l0_pix_a[15:12]),
    .pix_b     (l0_pix_b[15:12])
  );

  rpu_band_bank u_bank_l1_r0_w0 (
    .clk       (pix_clk),
    .rst_n     (pix_rst_sync_n),
    .scan_en   (scan_en),
    .rd_en     (l1_rd_en[0]),
    .rd_addr   (l1_rd_addr[8:0]),
    .rd_tap_a  (l1_tap_a[0]),
    .rd_tap_b  (l1_tap_b[0]),
    .rd_nibble (l1_nibble),
    .wr_en     (fill_wr_en[4]),
    .wr_addr   (fill_wr_addr),
    .wr_data   (fill_wr_data),
    .pix_a     (l1_pix_a[3:0]),
    .pix_b     (l1_pix_b[3:0])
  );

  rpu_band_bank u_bank_l1_r0_w1 (
    .clk       (pix_clk),
    .rst_n     (pix_rst_sync_n),
    .scan_en   (scan_en),
    .rd_en     (l1_rd_en[1]),
    .rd_addr   (l1_rd_addr[17:9]),
    .rd_tap_a  (l1_tap_a[1]),
    .rd_tap_b  (l1_tap_b[1]),
    .rd_nibble (l1_nibble),
    .wr_en     (fill_wr_en[5]),
    .wr_addr   (fill_wr_addr),
    .wr_data   (fill_wr_data),
    .pix_a     (l1_pix_a[7:4]),
    .pix_b     (l1_pix_b[7:4])
  );

  rpu_band_bank u_bank_l1_r1_w0 (
    .clk       (pix_clk),
    .rst_n     (pix_rst_sync_n),
    .scan_en   (scan_en),
    .rd_en     (l1_rd_en[2]),
    .rd_addr   (l1_rd_addr[26:18]),
    .rd_tap_a  (l1_tap_a[2]),
    .rd_tap_b  (l1_tap_b[2]),
    .rd_nibble (l1_nibble),
    .wr_en     (fill_wr_en[6]),
    .wr_addr   (fill_wr_addr),
    .wr_data   (fill_wr_data),
    .pix_a     (l1_pix_a[11:8]),
    .pix_b     (l1_pix_b[11:8])
  );

  rpu_band_bank u_bank_l1_r1_w1 (
    .clk       (pix_clk),
    .rst_n     (pix_rst_sync_n),
    .scan_en   (scan_en),
    .rd_en     (l1_rd_en[3]),
    .rd_addr   (l1_rd_addr[35:27]),
    .rd_tap_a  (l1_tap_a[3]),
    .rd_tap_b  (l1_tap_b[3]),
    .rd_nibble (l1_nibble),
    .wr_en     (fill_wr_en[7]),
    .wr_addr   (fill_wr_addr),
    .wr_data   (fill_wr_data),
    .pix_a     (l1_pix_a[15:12]),
    .pix_b     (l1_pix_b[15:12])
  );

  // ==========================================================================
  // Compositor
  // ==========================================================================

  rpu_compositor u_compositor (
    .clk        (pix_clk),
    .rst_n      (pix_rst_sync_n),
    .value_l0   (l0_value),
    .value_l1   (l1_value),
    .de_next    (de_next),
    .hsync_next (hsync_next),
    .vsync_next (vsync_next),
    .px_data    (px_data),
    .px_de      (px_de),
    .px_hsync   (px_hsync),
    .px_vsync   (px_vsync)
  );

endmodule
