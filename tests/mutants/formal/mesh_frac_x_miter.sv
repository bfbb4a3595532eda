// ============================================================================
// mesh_frac_x_miter.sv  Miter of the mesh against its fraction-bit mutant
// ============================================================================
// Copy a is the frozen rpu_mesh, copy b the mutant (frac_x[0] reads as 1),
// both fed from the same ports with scan_en at 0. mesh_start is paced as the
// video timing paces it: a start within GAP cycles of the last is dropped
// (the video timing gives one a line, H_TOTAL - 80 >= 1520 cycles apart).
//
// Each SRAM macro is cut at its pins: its read data is a free value, the
// same in both copies, and the pins of the two copies must be equal. A run
// of the real macros is one of the runs of the cut miter, so equal outputs
// and pins here give equal outputs with the macros.
//
// The assertions are the outputs and pins, then every register of copy b
// against copy a, then the invariants that make them inductive. Every
// assertion is itself proved, so none of them is an assumption.

module mesh_frac_x_miter #(
  parameter int GAP = 1400
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_mesh_en,
  input  logic        mesh_start,
  input  logic [10:0] line_y,
  input  logic        mesh_wr_valid,
  input  logic [5:0]  mesh_wr_col,
  input  logic [4:0]  mesh_wr_row,
  input  logic [31:0] mesh_wr_data
);

  // ==========================================================================
  // Pacing of mesh_start and reset at the first cycle
  // ==========================================================================

  logic [10:0] hold_off;
  logic        paced_start;
  logic        first = 1'b1;

  assign paced_start = mesh_start && (hold_off == 11'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                  hold_off <= '0;
    else if (paced_start)        hold_off <= 11'(GAP);
    else if (hold_off != 11'd0)  hold_off <= hold_off - 11'd1;
  end

  always_ff @(posedge clk) first <= 1'b0;

  always_comb if (first) assume (!rst_n);

  // ==========================================================================
  // The two copies
  // ==========================================================================

  logic        ready_a, ready_b;
  logic [31:0] offset_x_a, offset_x_b, offset_y_a, offset_y_b;

  rpu_mesh u_a (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .cfg_mesh_en (cfg_mesh_en), .mesh_start (paced_start), .line_y (line_y),
    .mesh_wr_valid (mesh_wr_valid), .mesh_wr_col (mesh_wr_col),
    .mesh_wr_row (mesh_wr_row), .mesh_wr_data (mesh_wr_data),
    .mesh_wr_ready (ready_a), .offset_x (offset_x_a), .offset_y (offset_y_a)
  );

  rpu_mesh_mutant u_b (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .cfg_mesh_en (cfg_mesh_en), .mesh_start (paced_start), .line_y (line_y),
    .mesh_wr_valid (mesh_wr_valid), .mesh_wr_col (mesh_wr_col),
    .mesh_wr_row (mesh_wr_row), .mesh_wr_data (mesh_wr_data),
    .mesh_wr_ready (ready_b), .offset_x (offset_x_b), .offset_y (offset_y_b)
  );

  // The SRAM read data is shared
  always_comb begin
    assume (u_a.even_rdata == u_b.even_rdata);
    assume (u_a.odd_rdata  == u_b.odd_rdata);
  end

  // ==========================================================================
  // Outputs and SRAM pins
  // ==========================================================================

  always_comb begin
    assert (ready_a == ready_b);
    assert (offset_x_a == offset_x_b);
    assert (offset_y_a == offset_y_b);
    assert (u_a.even_enable == u_b.even_enable);
    assert (u_a.even_write  == u_b.even_write);
    assert (u_a.even_addr   == u_b.even_addr);
    assert (u_a.odd_enable  == u_b.odd_enable);
    assert (u_a.odd_write   == u_b.odd_write);
    assert (u_a.odd_addr    == u_b.odd_addr);
    assert (u_a.pin_wdata   == u_b.pin_wdata);
  end

  // ==========================================================================
  // Registers of b against a
  // ==========================================================================

  always_comb begin
    assert (u_a.seq_active == u_b.seq_active);
    assert (u_a.seq_col    == u_b.seq_col);
    assert (u_a.seq_phase  == u_b.seq_phase);
    assert (u_a.node_row   == u_b.node_row);
    assert (u_a.frac_y     == u_b.frac_y);
    assert (u_a.even_word  == u_b.even_word);
    assert (u_a.odd_word   == u_b.odd_word);
    assert (u_a.top_scaled == u_b.top_scaled);
    assert (u_a.node_diff  == u_b.node_diff);
    assert (u_a.diff_high  == u_b.diff_high);
    assert (u_a.diff_low   == u_b.diff_low);
    assert (u_a.diff_scaled == u_b.diff_scaled);
    assert (u_a.column_l   == u_b.column_l);
    assert (u_a.part_high  == u_b.part_high);
    assert (u_a.part_mid   == u_b.part_mid);
    assert (u_a.part_low   == u_b.part_low);
    assert (u_a.high_mid   == u_b.high_mid);
    assert (u_a.product    == u_b.product);
    assert (u_a.step_next  == u_b.step_next);
    assert (u_a.start_next == u_b.start_next);
    assert (u_a.g_axis[0].q_value    == u_b.g_axis[0].q_value);
    assert (u_a.g_axis[1].q_value    == u_b.g_axis[1].q_value);
    assert (u_a.g_axis[0].step_value == u_b.g_axis[0].step_value);
    assert (u_a.g_axis[1].step_value == u_b.g_axis[1].step_value);
    assert (u_a.g_axis[0].start_reg  == u_b.g_axis[0].start_reg);
    assert (u_a.g_axis[1].start_reg  == u_b.g_axis[1].start_reg);
    assert (u_a.offset_run   == u_b.offset_run);
    assert (u_a.offset_count == u_b.offset_count);
    for (int a = 0; a < 2; a++) begin
      assert (u_a.offset_low[a]   == u_b.offset_low[a]);
      assert (u_a.offset_high[a]  == u_b.offset_high[a]);
      assert (u_a.offset_carry[a] == u_b.offset_carry[a]);
      assert (u_a.offset_step[a]  == u_b.offset_step[a]);
      assert (u_a.offset_out[a]   == u_b.offset_out[a]);
    end
  end

  // ==========================================================================
  // Invariants of the schedule
  // ==========================================================================

  logic [11:0] seq_time;
  logic [11:0] run_time;

  // Cycles since the last start, counted by the sequencer and the offset run
  assign seq_time = 12'(u_a.seq_col) * 12'd40 + 12'(u_a.seq_phase) + 12'(hold_off);
  assign run_time = 12'(u_a.offset_count) + 12'd69 + 12'(hold_off);

  always_comb begin
    assert (hold_off <= 11'(GAP));
    assert (u_a.seq_phase <= 6'd39);
    assert (u_a.frac_x <= 6'd39);
    assert (!u_a.seq_active || u_a.seq_col <= 6'd32);
    assert (!u_a.seq_active || u_a.seq_col != 6'd32 || u_a.seq_phase <= 6'd20);
    assert (!u_a.seq_active || seq_time == 12'(GAP));
    assert (!u_a.offset_run || u_a.offset_count <= 11'd1279);
    assert (!u_a.offset_run || run_time == 12'(GAP));
    assert (!u_a.offset_run || 11'(u_a.frac_x) == u_a.offset_count % 11'd40);
    // The steps change at fractions 22 and 31 only, so the held step equals
    // the pending one up to fraction 22 of each segment
    assert (!u_a.offset_run || u_a.frac_x > 6'd22 || u_a.step_pending[0] == u_a.offset_step[0]);
    assert (!u_a.offset_run || u_a.frac_x > 6'd22 || u_a.step_pending[1] == u_a.offset_step[1]);
    // The mutant's count runs at twice the rate and wraps at 20
    assert (u_b.frac_x_held[0] == 1'b0);
    assert (5'(u_b.frac_x_held[5:1]) == 5'(u_a.frac_x % 6'd20));
  end

endmodule
