// ============================================================================
// rpu_mesh.sv  Distortion mesh store and per-pixel offset
// ============================================================================

module rpu_mesh (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_mesh_en,
  input  logic        mesh_start,
  input  logic [10:0] line_y,

  input  logic        mesh_wr_valid,
  input  logic [5:0]  mesh_wr_col,
  input  logic [4:0]  mesh_wr_row,
  input  logic [31:0] mesh_wr_data,
  output logic        mesh_wr_ready,

  output logic [31:0] offset_x,
  output logic [31:0] offset_y
);

  // Each column is read in phase 0 of its 40 cycles. One datapath forms
  // Q = 10486 L, for x in phases 3 to 10 and for y in phases 12 to 19, and
  // the steps are latched a phase after each. The video timing raises
  // line_start 70 cycles after mesh_start. The offset accumulator starts a
  // cycle earlier, because its output is registered, and the last step of
  // segment i is latched 8 cycles before the accumulator takes it.
  localparam logic [5:0] Y_PHASE      = 6'd12;
  localparam logic [5:0] X_Q_PHASE    = 6'd10;
  localparam logic [5:0] X_STEP_PHASE = 6'd11;
  localparam logic [5:0] Y_Q_PHASE    = 6'd19;
  localparam logic [5:0] Y_STEP_PHASE = 6'd20;
  localparam logic [5:0] START_COL    = 6'd1;
  localparam logic [5:0] START_PHASE  = 6'd28;

  // ==========================================================================
  // Column sequencer
  // ==========================================================================

  logic       seq_active;
  logic [5:0] seq_col;
  logic [5:0] seq_phase;
  logic [4:0] node_row;
  logic [5:0] frac_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_col    <= '0;
      seq_phase  <= '0;
      node_row   <= '0;
      frac_y     <= '0;
    end else if (mesh_start) begin
      seq_active <= cfg_mesh_en;
      seq_col    <= '0;
      seq_phase  <= '0;
      if (line_y == 11'd0) begin
        node_row <= '0;
        frac_y   <= '0;
      end else if (frac_y == 6'd39) begin
        node_row <= node_row + 5'd1;
        frac_y   <= '0;
      end else begin
        frac_y   <= frac_y + 6'd1;
      end
    end else if (seq_active) begin
      if (seq_phase == 6'd39) begin
        seq_phase <= '0;
        seq_col   <= seq_col + 6'd1;
      end else begin
        seq_phase <= seq_phase + 6'd1;
      end
      if (seq_col == 6'd32 && seq_phase == Y_STEP_PHASE) seq_active <= 1'b0;
    end
  end

  logic       read_now;
  logic       axis_y;
  logic [1:0] q_now;
  logic [1:0] step_now;
  logic       offset_start;

  assign read_now     = seq_active & (seq_phase == 6'd0);
  assign axis_y       = (seq_phase >= Y_PHASE);
  assign q_now[0]     = seq_active & (seq_phase == X_Q_PHASE);
  assign q_now[1]     = seq_active & (seq_phase == Y_Q_PHASE);
  assign step_now[0]  = seq_active & (seq_phase == X_STEP_PHASE);
  assign step_now[1]  = seq_active & (seq_phase == Y_STEP_PHASE);
  assign offset_start = seq_active & (seq_col == START_COL) & (seq_phase == START_PHASE);

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  logic [8:0] even_base;
  logic [8:0] odd_base;
  logic [3:0] even_pair;
  logic [3:0] odd_pair;
  logic [3:0] write_pair;
  logic [8:0] write_addr;
  logic       write_take;
  logic       write_legal;

  // Even macro holds rows 2m, odd macro rows 2m + 1, both at m * 33 + i
  assign even_pair  = 4'((node_row + 5'd1) >> 1);
  assign odd_pair   = node_row[4:1];
  assign even_base  = {even_pair, 5'b0} + {5'b0, even_pair};
  assign odd_base   = {odd_pair, 5'b0} + {5'b0, odd_pair};
  assign write_pair = mesh_wr_row[4:1];
  assign write_addr = {write_pair, 5'b0} + {5'b0, write_pair} + {3'b0, mesh_wr_col};

  assign mesh_wr_ready = ~read_now;
  assign write_take    = mesh_wr_valid & mesh_wr_ready;
  assign write_legal   = write_take & (mesh_wr_col <= 6'd32) & (mesh_wr_row <= 5'd26);

  logic        even_enable;
  logic        even_write;
  logic [8:0]  even_addr;
  logic        odd_enable;
  logic        odd_write;
  logic [8:0]  odd_addr;
  logic [31:0] pin_wdata;
  logic        wdata_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_enable <= 1'b0;
      even_write  <= 1'b0;
      even_addr   <= '0;
      odd_enable  <= 1'b0;
      odd_write   <= 1'b0;
      odd_addr    <= '0;
    end else if (read_now) begin
      even_enable <= 1'b1;
      even_write  <= 1'b0;
      even_addr   <= even_base + {3'b0, seq_col};
      odd_enable  <= 1'b1;
      odd_write   <= 1'b0;
      odd_addr    <= odd_base + {3'b0, seq_col};
    end else begin
      even_enable <= write_legal & ~mesh_wr_row[0];
      even_write  <= write_legal & ~mesh_wr_row[0];
      odd_enable  <= write_legal & mesh_wr_row[0];
      odd_write   <= write_legal & mesh_wr_row[0];
      if (write_legal & ~mesh_wr_row[0]) even_addr <= write_addr;
      if (write_legal & mesh_wr_row[0])  odd_addr  <= write_addr;
    end
  end

  rpu_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (write_legal),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) pin_wdata <= '0;
    else        pin_wdata <= mesh_wr_data;
  end

  logic [31:0] even_rdata;
  logic [31:0] odd_rdata;

  rpu_sram_512x32 u_sram_even (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (even_enable),
    .write   (even_write),
    .addr    (even_addr),
    .wdata   (pin_wdata),
    .rdata   (even_rdata)
  );

  rpu_sram_512x32 u_sram_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (odd_enable),
    .write   (odd_write),
    .addr    (odd_addr),
    .wdata   (pin_wdata),
    .rdata   (odd_rdata)
  );

  // ==========================================================================
  // Column products, free running between reads
  // ==========================================================================

  logic [31:0] even_word;
  logic [31:0] odd_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_word <= '0;
      odd_word  <= '0;
    end else begin
      even_word <= even_rdata;
      odd_word  <= odd_rdata;
    end
  end

  logic signed [15:0] top_node;
  logic signed [15:0] bottom_node;

  assign top_node    = axis_y ? (node_row[0] ? odd_word[31:16] : even_word[31:16])
                              : (node_row[0] ? odd_word[15:0]  : even_word[15:0]);
  assign bottom_node = axis_y ? (node_row[0] ? even_word[31:16] : odd_word[31:16])
                              : (node_row[0] ? even_word[15:0]  : odd_word[15:0]);

  logic signed [21:0] top_scaled;
  logic signed [16:0] node_diff;
  logic signed [19:0] diff_high;
  logic signed [19:0] diff_low;
  logic signed [22:0] diff_scaled;
  logic signed [22:0] column_l;
  logic signed [25:0] l_wide;
  logic signed [25:0] l_times5;
  logic signed [25:0] l_times15;
  logic signed [25:0] l_times3;
  logic signed [35:0] part_high;
  logic signed [35:0] part_mid;
  logic signed [35:0] part_low;
  logic signed [35:0] high_mid;
  logic signed [35:0] product;

  assign l_wide    = 26'(column_l);
  assign l_times5  = (l_wide <<< 2) + l_wide;
  assign l_times15 = (l_wide <<< 4) - l_wide;
  assign l_times3  = (l_wide <<< 2) - l_wide;

  // L = 40 top + (bottom - top) fy, then Q = 10486 L as
  // 5 L 2^11 + 15 L 2^4 + 3 L 2^1. The inputs stay still for each axis, so
  // the stages need no matching delays.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_scaled  <= '0;
      node_diff   <= '0;
      diff_high   <= '0;
      diff_low    <= '0;
      diff_scaled <= '0;
      column_l    <= '0;
      part_high   <= '0;
      part_mid    <= '0;
      part_low    <= '0;
      high_mid    <= '0;
      product     <= '0;
    end else begin
      top_scaled  <= (22'(top_node) <<< 5) + (22'(top_node) <<< 3);
      node_diff   <= 17'(bottom_node) - 17'(top_node);
      diff_high   <= 20'(node_diff) * 20'($signed({1'b0, frac_y[5:3]}));
      diff_low    <= 20'(node_diff) * 20'($signed({1'b0, frac_y[2:0]}));
      diff_scaled <= (23'(diff_high) <<< 3) + 23'(diff_low);
      column_l    <= 23'(top_scaled) + diff_scaled;
      part_high   <= 36'(l_times5) <<< 11;
      part_mid    <= 36'(l_times15) <<< 4;
      part_low    <= 36'(l_times3) <<< 1;
      high_mid    <= part_high + part_mid;
      product     <= high_mid + part_low;
    end
  end

  // ==========================================================================
  // Per-line start value and per-segment steps
  // ==========================================================================

  logic signed [35:0] q_last       [2];
  logic signed [36:0] step_next;
  logic signed [41:0] start_next;
  logic signed [36:0] step_pending [2];
  logic signed [41:0] start_value  [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_next  <= '0;
      start_next <= '0;
    end else begin
      step_next  <= 37'(product) - 37'(axis_y ? q_last[1] : q_last[0]);
      start_next <= (42'(product) <<< 5) + (42'(product) <<< 3);
    end
  end

  for (genvar a = 0; a < 2; a++) begin : g_axis
    logic               q_clk;
    logic               step_clk;
    logic signed [35:0] q_value;
    logic signed [36:0] step_value;
    logic signed [41:0] start_reg;

    rpu_clock_gate u_q_gate (
      .clk       (clk),
      .enable    (q_now[a]),
      .scan_en   (scan_en),
      .gated_clk (q_clk)
    );

    always_ff @(posedge q_clk or negedge rst_n) begin
      if (!rst_n) q_value <= '0;
      else        q_value <= product;
    end

    rpu_clock_gate u_step_gate (
      .clk       (clk),
      .enable    (step_now[a]),
      .scan_en   (scan_en),
      .gated_clk (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        step_value <= '0;
        start_reg  <= '0;
      end else if (seq_col == 6'd0) begin
        start_reg  <= start_next;
      end else begin
        step_value <= step_next;
      end
    end

    assign q_last[a]       = q_value;
    assign step_pending[a] = step_value;
    assign start_value[a]  = start_reg;
  end

  // ==========================================================================
  // Offset accumulators, one cycle ahead of P0
  // ==========================================================================

  logic        offset_run;
  logic [10:0] offset_count;
  logic [5:0]  frac_x;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_run   <= 1'b0;
      offset_count <= '0;
      frac_x       <= '0;
    end else if (offset_start) begin
      offset_run   <= 1'b1;
      offset_count <= '0;
      frac_x       <= '0;
    end else if (offset_run) begin
      offset_count <= offset_count + 11'd1;
      frac_x       <= (frac_x == 6'd39) ? 6'd0 : frac_x + 6'd1;
      if (offset_count == 11'd1279) offset_run <= 1'b0;
    end
  end

  // The 42-bit sum is split at bit 21 with the carry held for a cycle, and
  // the output register adds the held carry back.
  logic [20:0]        offset_low   [2];
  logic signed [20:0] offset_high  [2];
  logic               offset_carry [2];
  logic signed [36:0] offset_step  [2];
  logic signed [31:0] offset_out   [2];
  logic               offset_clk;

  rpu_clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (offset_start | offset_run),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 2; a++) begin
        offset_low[a]   <= '0;
        offset_high[a]  <= '0;
        offset_carry[a] <= 1'b0;
        offset_step[a]  <= '0;
      end
    end else begin
      for (int a = 0; a < 2; a++) begin
        if (offset_start) begin
          offset_low[a]   <= start_value[a][20:0];
          offset_high[a]  <= start_value[a][41:21];
          offset_carry[a] <= 1'b0;
          offset_step[a]  <= step_pending[a];
        end else begin
          {offset_carry[a], offset_low[a]} <= {1'b0, offset_low[a]} + {1'b0, offset_step[a][20:0]};
          offset_high[a] <= offset_high[a] + 21'($signed(offset_step[a][36:21])) + 21'({20'b0, offset_carry[a]});
          if (frac_x == 6'd39) offset_step[a] <= step_pending[a];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 2; a++) offset_out[a] <= '0;
    end else begin
      for (int a = 0; a < 2; a++) begin
        if (offset_run) offset_out[a] <= 32'($signed({offset_high[a] + 21'({20'b0, offset_carry[a]}), offset_low[a][20:16]}));
        else            offset_out[a] <= '0;
      end
    end
  end

  assign offset_x = offset_out[0];
  assign offset_y = offset_out[1];

endmodule
