// ============================================================================
// rpu_sensor_link.sv  Sensor-link intake, FIFO and reset combination
// ============================================================================

module rpu_sensor_link (
  input  logic        sns_clk,
  input  logic        pix_clk,
  input  logic        sns_rst_n,
  input  logic        pix_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [31:0] sns_tdata,
  input  logic        sns_tvalid,
  input  logic        sns_tlast,
  output logic        sns_tready,

  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic        beat_last,
  input  logic        beat_ready,
  output logic        link_clear
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic pix_side_rst_n;
  logic sns_side_rst_n;
  logic sns_mem_rst_n;
  logic sns_up;
  logic sns_up_pixclk;

  rpu_reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_side_rst_n)
  );

  // The write side is cleared by either reset. Asserting it asynchronously
  // from pix_rst_n is harmless because the write side is emptied anyway.
  rpu_reset_sync u_sns_reset_sync (
    .clk       (sns_clk),
    .rst_in_n  (sns_rst_n & pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (sns_side_rst_n)
  );

  rpu_reset_sync u_mem_reset_sync (
    .clk       (sns_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (sns_mem_rst_n)
  );

  // Cleared by the same reset as the write pointer, so both leave together
  always_ff @(posedge sns_clk or negedge sns_side_rst_n) begin
    if (!sns_side_rst_n) sns_up <= 1'b0;
    else                 sns_up <= 1'b1;
  end

  // The pixel side sees the sensor-side reset only as this synchronous clear
  rpu_sync #(.WIDTH(1), .STAGES(2)) u_clear_sync (
    .clk   (pix_clk),
    .rst_n (pix_side_rst_n),
    .d     (sns_up),
    .q     (sns_up_pixclk)
  );

  assign link_clear = !sns_up_pixclk;

  // ==========================================================================
  // FIFO
  // ==========================================================================

  rpu_async_fifo #(.WIDTH(33), .ADDR(3)) u_fifo (
    .wr_clk    (sns_clk),
    .wr_rst_n  (sns_side_rst_n),
    .mem_rst_n (sns_mem_rst_n),
    .scan_en   (scan_en),
    .wr_valid  (sns_tvalid),
    .wr_data   ({sns_tlast, sns_tdata}),
    .wr_ready  (sns_tready),
    .rd_clk    (pix_clk),
    .rd_rst_n  (pix_side_rst_n),
    .rd_clear  (link_clear),
    .rd_valid  (beat_valid),
    .rd_data   ({beat_last, beat_data}),
    .rd_ready  (beat_ready)
  );

endmodule
