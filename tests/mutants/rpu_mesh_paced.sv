// ============================================================================
// rpu_mesh_paced.sv  Mesh with mesh_start paced as the video timing paces it
// ============================================================================

// The video timing raises mesh_start once a line, at least
// H_TOTAL - 80 = 1520 cycles apart. A pulse sooner than GAP cycles after the
// last one is dropped here, so that a proof of the mesh covers only the
// starts that the block can give it.
module rpu_mesh_paced #(
  parameter int GAP = 1400
) (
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

  logic [10:0] hold_off;
  logic        paced_start;

  // The count resets to zero, so that no flip-flop needs a preset
  assign paced_start = mesh_start && (hold_off == 11'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                  hold_off <= '0;
    else if (paced_start)        hold_off <= 11'(GAP);
    else if (hold_off != 11'd0)  hold_off <= hold_off - 11'd1;
  end

  rpu_mesh u_mesh (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_mesh_en   (cfg_mesh_en),
    .mesh_start    (paced_start),
    .line_y        (line_y),
    .mesh_wr_valid (mesh_wr_valid),
    .mesh_wr_col   (mesh_wr_col),
    .mesh_wr_row   (mesh_wr_row),
    .mesh_wr_data  (mesh_wr_data),
    .mesh_wr_ready (mesh_wr_ready),
    .offset_x      (offset_x),
    .offset_y      (offset_y)
  );

endmodule
