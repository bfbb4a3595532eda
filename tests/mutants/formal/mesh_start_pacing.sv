// ============================================================================
// mesh_start_pacing.sv  Spacing of mesh_start as the block makes it
// ============================================================================
// The configuration registers and the video timing of the block, with every
// configuration write free. The assertion is the environment that the mesh
// miter (mesh_frac_x_miter.sv) assumes: after reset, a mesh_start never
// follows the last one within GAP = 1400 cycles. The shortest legal line is
// 1600 cycles, so the proof holds up to GAP = 1600 and must fail at 1601.

module mesh_start_pacing #(
  parameter int GAP = 1400
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_wr_valid,
  input  logic [7:0]  cfg_wr_addr,
  input  logic [23:0] cfg_wr_data
);

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb if (first) assume (!rst_n);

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
  logic        mesh_start;

  rpu_config u_config (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .cfg_wr_valid (cfg_wr_valid), .cfg_wr_addr (cfg_wr_addr),
    .cfg_wr_data (cfg_wr_data), .frame_start (frame_start),
    .cfg_enable (cfg_enable), .cfg_mesh_en (cfg_mesh_en),
    .cfg_h_total (cfg_h_total), .cfg_v_active (cfg_v_active),
    .cfg_v_total (cfg_v_total), .cfg_hsync_start (cfg_hsync_start),
    .cfg_hsync_end (cfg_hsync_end), .cfg_vsync_start (cfg_vsync_start),
    .cfg_vsync_end (cfg_vsync_end), .cfg_px_scale (), .cfg_lead (),
    .cfg_fusion_shift ()
  );

  rpu_video_timing u_timing (
    .clk (clk), .rst_n (rst_n),
    .cfg_enable (cfg_enable), .cfg_h_total (cfg_h_total),
    .cfg_v_active (cfg_v_active), .cfg_v_total (cfg_v_total),
    .cfg_hsync_start (cfg_hsync_start), .cfg_hsync_end (cfg_hsync_end),
    .cfg_vsync_start (cfg_vsync_start), .cfg_vsync_end (cfg_vsync_end),
    .frame_start (frame_start), .fill_restart (), .pose_take (), .setup_y (),
    .mesh_start (mesh_start), .line_start (), .win_preload (), .win_line (),
    .de_next (), .hsync_next (), .vsync_next ()
  );

  // Cycles since the last mesh_start, held at 8191
  logic [12:0] since;
  logic        seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= '0;
      seen  <= 1'b0;
    end else if (mesh_start) begin
      since <= '0;
      seen  <= 1'b1;
    end else if (since != 13'd8191) begin
      since <= since + 13'd1;
    end
  end

  // A start at least GAP cycles after the last: since reads GAP - 1 then
  always_comb assert (!(mesh_start && seen && since < 13'(GAP - 1)));

  // Invariants that make it inductive. A start comes 80 cycles before the
  // end of a line; the line length is legal from reset on; the counters
  // rest at 0 while the timing is stopped, and the copy that stops or
  // changes it lands at the end of a line.
  logic [12:0] h_now;
  logic [12:0] h_fire;

  assign h_now  = 13'(u_timing.h_count);
  assign h_fire = 13'(cfg_h_total) - 13'd80;

  always_comb begin
    assert (cfg_h_total >= 12'd1600);
    assert (cfg_enable || u_timing.h_count == 12'd0);
    assert (!cfg_enable || u_timing.h_count <= cfg_h_total - 12'd1);
    assert (!frame_start || (cfg_enable && u_timing.h_count == cfg_h_total - 12'd1));
    assert (!mesh_start || (cfg_enable && h_now == h_fire));
    assert (!seen || cfg_enable || since >= 13'd79);
    assert (!seen || !cfg_enable || h_now > h_fire || since >= h_now + 13'd79);
    assert (!seen || !cfg_enable || h_now <= h_fire || since >= h_now - h_fire - 13'd1);
  end

endmodule
