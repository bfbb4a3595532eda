// ============================================================================
// rpu_video_timing.sv  Line and frame counters, sync and line events
// ============================================================================

module rpu_video_timing (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_enable,
  input  logic [11:0] cfg_h_total,
  input  logic [10:0] cfg_v_active,
  input  logic [11:0] cfg_v_total,
  input  logic [11:0] cfg_hsync_start,
  input  logic [11:0] cfg_hsync_end,
  input  logic [11:0] cfg_vsync_start,
  input  logic [11:0] cfg_vsync_end,

  output logic        frame_start,
  output logic        fill_restart,
  output logic        pose_take,
  output logic [10:0] setup_y,
  output logic        mesh_start,
  output logic        line_start,
  output logic        win_preload,
  output logic        win_line,

  output logic        de_next,
  output logic        hsync_next,
  output logic        vsync_next
);

  // The counters run one cycle ahead of the ports, so every registered
  // decode below is high exactly in the port cycle that it names.
  localparam logic [11:0] H_ACTIVE    = 12'd1280;
  localparam logic [11:0] H_POSE      = 12'd1296;
  localparam logic [11:0] H_FILL_OPEN = 12'd1288;

  logic [11:0] h_count;
  logic [11:0] v_count;
  logic        at_frame_start;
  logic [11:0] v_now;
  logic [11:0] v_active;

  assign v_active = {1'b0, cfg_v_active};

  // V_ACTIVE may change with the copy, so the first cycle takes it directly
  assign v_now = at_frame_start ? v_active : v_count;

  // ==========================================================================
  // Counter decodes
  // ==========================================================================

  logic        h_last;
  logic        v_last;
  logic        v_last_active;
  logic        next_line_active;
  logic [10:0] next_line;

  assign h_last           = (h_count == cfg_h_total - 12'd1);
  assign v_last           = (v_now == cfg_v_total - 12'd1);
  assign v_last_active    = (v_now == v_active - 12'd1);
  assign next_line_active = v_last | (v_now < v_active - 12'd1);
  assign next_line        = v_last ? 11'd0 : 11'(v_now + 12'd1);

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_count        <= '0;
      v_count        <= '0;
      at_frame_start <= 1'b1;
    end else if (!cfg_enable) begin
      h_count        <= '0;
      v_count        <= v_active;
      at_frame_start <= 1'b1;
    end else if (h_last) begin
      h_count        <= '0;
      v_count        <= v_last ? 12'd0 : v_now + 12'd1;
      at_frame_start <= v_last_active;
    end else begin
      h_count        <= h_count + 12'd1;
      v_count        <= v_now;
      at_frame_start <= 1'b0;
    end
  end

  // ==========================================================================
  // Port-aligned events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start  <= 1'b0;
      fill_restart <= 1'b0;
      pose_take    <= 1'b0;
      setup_y      <= '0;
      mesh_start   <= 1'b0;
      line_start   <= 1'b0;
      win_preload  <= 1'b0;
      win_line     <= 1'b0;
    end else begin
      // Copy lands as the counters reach frame start, a cycle before the port
      frame_start  <= cfg_enable & v_last_active & (h_count == cfg_h_total - 12'd2);
      fill_restart <= cfg_enable & v_last_active & h_last;
      pose_take    <= cfg_enable & next_line_active & (h_count == H_POSE);
      // The mesh schedule counts on line_start following mesh_start by 70
      mesh_start   <= cfg_enable & next_line_active & (h_count == cfg_h_total - 12'd81);
      line_start   <= cfg_enable & next_line_active & (h_count == cfg_h_total - 12'd11);
      win_preload  <= cfg_enable & (v_now >= v_active)
                    & ~(v_last & (h_count > cfg_h_total - 12'd21));
      win_line     <= cfg_enable & (v_now + 12'd13 < v_active)
                    & (h_count >= H_FILL_OPEN) & (h_count <= cfg_h_total - 12'd21);
      if (cfg_enable & next_line_active & (h_count == H_POSE)) setup_y <= next_line;
    end
  end

  // ==========================================================================
  // Output decodes for the compositor's port register
  // ==========================================================================

  assign de_next    = cfg_enable & (h_count < H_ACTIVE) & (v_now < v_active);
  assign hsync_next = cfg_enable & (h_count >= cfg_hsync_start) & (h_count < cfg_hsync_end);
  assign vsync_next = cfg_enable & (v_now >= cfg_vsync_start) & (v_now < cfg_vsync_end);

endmodule
