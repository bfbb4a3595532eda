// ============================================================================
// rpu_config.sv  Staged and active configuration registers
// ============================================================================

module rpu_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_wr_valid,
  input  logic [7:0]  cfg_wr_addr,
  input  logic [23:0] cfg_wr_data,
  input  logic        frame_start,

  output logic        cfg_enable,
  output logic        cfg_mesh_en,
  output logic [11:0] cfg_h_total,
  output logic [10:0] cfg_v_active,
  output logic [11:0] cfg_v_total,
  output logic [11:0] cfg_hsync_start,
  output logic [11:0] cfg_hsync_end,
  output logic [11:0] cfg_vsync_start,
  output logic [11:0] cfg_vsync_end,
  output logic [15:0] cfg_px_scale,
  output logic [15:0] cfg_lead,
  output logic [3:0]  cfg_fusion_shift
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] ADDR_CTRL     = 8'h00;
  localparam logic [7:0] ADDR_H_TOTAL  = 8'h01;
  localparam logic [7:0] ADDR_V_ACTIVE = 8'h02;
  localparam logic [7:0] ADDR_V_TOTAL  = 8'h03;
  localparam logic [7:0] ADDR_HSYNC    = 8'h04;
  localparam logic [7:0] ADDR_VSYNC    = 8'h05;
  localparam logic [7:0] ADDR_PX_SCALE = 8'h06;
  localparam logic [7:0] ADDR_LEAD     = 8'h07;
  localparam logic [7:0] ADDR_FUSION   = 8'h08;
  localparam logic [7:0] ADDR_COMMIT   = 8'h0F;

  localparam logic [11:0] RESET_H_TOTAL     = 12'd1600;
  localparam logic [10:0] RESET_V_ACTIVE    = 11'd1024;
  localparam logic [11:0] RESET_V_TOTAL     = 12'd1100;
  localparam logic [11:0] RESET_HSYNC_START = 12'd1328;
  localparam logic [11:0] RESET_HSYNC_END   = 12'd1440;
  localparam logic [11:0] RESET_VSYNC_START = 12'd1027;
  localparam logic [11:0] RESET_VSYNC_END   = 12'd1030;
  localparam logic [15:0] RESET_PX_SCALE    = 16'd11520;
  localparam logic [15:0] RESET_LEAD        = 16'd0;
  localparam logic [3:0]  RESET_FUSION      = 4'd3;

  // ==========================================================================
  // Staged registers
  // ==========================================================================

  logic        staged_enable;
  logic        staged_mesh_en;
  logic [11:0] staged_h_total;
  logic [10:0] staged_v_active;
  logic [11:0] staged_v_total;
  logic [11:0] staged_hsync_start;
  logic [11:0] staged_hsync_end;
  logic [11:0] staged_vsync_start;
  logic [11:0] staged_vsync_end;
  logic [15:0] staged_px_scale;
  logic [15:0] staged_lead;
  logic [3:0]  staged_fusion_shift;
  logic        commit_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_enable       <= 1'b0;
      staged_mesh_en      <= 1'b0;
      staged_h_total      <= RESET_H_TOTAL;
      staged_v_active     <= RESET_V_ACTIVE;
      staged_v_total      <= RESET_V_TOTAL;
      staged_fusion_shift <= RESET_FUSION;
    end else if (cfg_wr_valid) begin
      unique case (cfg_wr_addr)
        ADDR_CTRL: begin
          staged_enable  <= cfg_wr_data[0];
          staged_mesh_en <= cfg_wr_data[1];
        end
        ADDR_H_TOTAL:  staged_h_total      <= cfg_wr_data[11:0];
        ADDR_V_ACTIVE: staged_v_active     <= cfg_wr_data[10:0];
        ADDR_V_TOTAL:  staged_v_total      <= cfg_wr_data[11:0];
        ADDR_FUSION:   staged_fusion_shift <= cfg_wr_data[3:0];
        default:       ;
      endcase
    end
  end

  // Gated staged fields
  logic hsync_clk;
  logic vsync_clk;
  logic px_scale_clk;
  logic lead_clk;

  rpu_clock_gate u_hsync_gate (
    .clk       (clk),
    .enable    (cfg_wr_valid && (cfg_wr_addr == ADDR_HSYNC)),
    .scan_en   (scan_en),
    .gated_clk (hsync_clk)
  );

  rpu_clock_gate u_vsync_gate (
    .clk       (clk),
    .enable    (cfg_wr_valid && (cfg_wr_addr == ADDR_VSYNC)),
    .scan_en   (scan_en),
    .gated_clk (vsync_clk)
  );

  rpu_clock_gate u_px_scale_gate (
    .clk       (clk),
    .enable    (cfg_wr_valid && (cfg_wr_addr == ADDR_PX_SCALE)),
    .scan_en   (scan_en),
    .gated_clk (px_scale_clk)
  );

  rpu_clock_gate u_lead_gate (
    .clk       (clk),
    .enable    (cfg_wr_valid && (cfg_wr_addr == ADDR_LEAD)),
    .scan_en   (scan_en),
    .gated_clk (lead_clk)
  );

  always_ff @(posedge hsync_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_hsync_start <= RESET_HSYNC_START;
      staged_hsync_end   <= RESET_HSYNC_END;
    end else begin
      staged_hsync_start <= cfg_wr_data[11:0];
      staged_hsync_end   <= cfg_wr_data[23:12];
    end
  end

  always_ff @(posedge vsync_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_vsync_start <= RESET_VSYNC_START;
      staged_vsync_end   <= RESET_VSYNC_END;
    end else begin
      staged_vsync_start <= cfg_wr_data[11:0];
      staged_vsync_end   <= cfg_wr_data[23:12];
    end
  end

  always_ff @(posedge px_scale_clk or negedge rst_n) begin
    if (!rst_n) staged_px_scale <= RESET_PX_SCALE;
    else        staged_px_scale <= cfg_wr_data[15:0];
  end

  always_ff @(posedge lead_clk or negedge rst_n) begin
    if (!rst_n) staged_lead <= RESET_LEAD;
    else        staged_lead <= cfg_wr_data[15:0];
  end

  // ==========================================================================
  // Legal timing
  // ==========================================================================

  logic [11:0] staged_v_active_wide;
  logic        timing_legal;

  assign staged_v_active_wide = {1'b0, staged_v_active};

  always_comb begin
    timing_legal = 1'b1;
    if (staged_h_total < 12'd1600) timing_legal = 1'b0;
    if (staged_v_active < 11'd16 || staged_v_active > 11'd1024) timing_legal = 1'b0;
    if (staged_v_total < staged_v_active_wide + 12'd4 || staged_v_total > 12'd2047) timing_legal = 1'b0;
    if (staged_hsync_start < 12'd1280) timing_legal = 1'b0;
    if (staged_hsync_end <= staged_hsync_start || staged_hsync_end > staged_h_total) timing_legal = 1'b0;
    if (staged_vsync_start < staged_v_active_wide) timing_legal = 1'b0;
    if (staged_vsync_end <= staged_vsync_start || staged_vsync_end > staged_v_total) timing_legal = 1'b0;
  end

  // ==========================================================================
  // Commit
  // ==========================================================================

  logic commit_write;
  logic copy_due;
  logic copy;

  assign commit_write = cfg_wr_valid && (cfg_wr_addr == ADDR_COMMIT);

  // A commit while the timing is stopped copies at once, otherwise at the
  // next frame start. A commit that meets a frame start waits for the next.
  assign copy_due = commit_pending && (frame_start || !cfg_enable);
  assign copy     = copy_due && timing_legal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)            commit_pending <= 1'b0;
    else if (commit_write) commit_pending <= 1'b1;
    else if (copy_due)     commit_pending <= 1'b0;
  end

  // ==========================================================================
  // Active registers
  // ==========================================================================

  logic active_clk;

  rpu_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (copy),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable       <= 1'b0;
      cfg_mesh_en      <= 1'b0;
      cfg_h_total      <= RESET_H_TOTAL;
      cfg_v_active     <= RESET_V_ACTIVE;
      cfg_v_total      <= RESET_V_TOTAL;
      cfg_hsync_start  <= RESET_HSYNC_START;
      cfg_hsync_end    <= RESET_HSYNC_END;
      cfg_vsync_start  <= RESET_VSYNC_START;
      cfg_vsync_end    <= RESET_VSYNC_END;
      cfg_px_scale     <= RESET_PX_SCALE;
      cfg_lead         <= RESET_LEAD;
      cfg_fusion_shift <= RESET_FUSION;
    end else begin
      cfg_enable       <= staged_enable;
      cfg_mesh_en      <= staged_mesh_en;
      cfg_h_total      <= staged_h_total;
      cfg_v_active     <= staged_v_active;
      cfg_v_total      <= staged_v_total;
      cfg_hsync_start  <= staged_hsync_start;
      cfg_hsync_end    <= staged_hsync_end;
      cfg_vsync_start  <= staged_vsync_start;
      cfg_vsync_end    <= staged_vsync_end;
      cfg_px_scale     <= staged_px_scale;
      cfg_lead         <= staged_lead;
      cfg_fusion_shift <= staged_fusion_shift;
    end
  end

endmodule
