// ============================================================================
// rpu_compositor.sv  Layer maximum, 8-bit scaling and output register
// ============================================================================

module rpu_compositor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] value_l0,
  input  logic [11:0] value_l1,

  input  logic        de_next,
  input  logic        hsync_next,
  input  logic        vsync_next,

  output logic [7:0]  px_data,
  output logic        px_de,
  output logic        px_hsync,
  output logic        px_vsync
);

  // ==========================================================================
  // P9 composite
  // ==========================================================================

  logic [11:0] value_max;
  logic [7:0]  pixel_next;
  logic [7:0]  pixel;

  // 17 / 256 maps 3840 to 255
  assign value_max  = (value_l0 > value_l1) ? value_l0 : value_l1;
  assign pixel_next = 8'(({value_max, 4'b0} + {4'b0, value_max}) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pixel <= '0;
    else        pixel <= pixel_next;
  end

  // ==========================================================================
  // P10 port register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_data  <= '0;
      px_de    <= 1'b0;
      px_hsync <= 1'b0;
      px_vsync <= 1'b0;
    end else begin
      px_data  <= de_next ? pixel : 8'd0;
      px_de    <= de_next;
      px_hsync <= hsync_next;
      px_vsync <= vsync_next;
    end
  end

endmodule
