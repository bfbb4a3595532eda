// ============================================================================
// fifo_gray.sv  Gray pointers of the sensor-link FIFO
// ============================================================================
// The FIFO with its default size, both sides on one clock and every input
// free. The write and read pointers that cross to the other clock must each
// change at most one bit at an edge of their own clock, except where their
// own reset or the read side's clear acts. A pointer register's next value
// depends on its own side alone (the other side reaches it only as the
// count that allows a write or a read, which is free here from any state),
// so the proof speaks of any ratio of the two clocks.
//
// FIFO_MODULE names the module under proof, so that a planted fault can
// take its place.

`ifndef FIFO_MODULE
  `define FIFO_MODULE rpu_async_fifo
`endif

module fifo_gray (
  input  logic        clk,
  input  logic        wr_rst_n,
  input  logic        mem_rst_n,
  input  logic        rd_rst_n,
  input  logic        rd_clear,
  input  logic        wr_valid,
  input  logic [32:0] wr_data,
  input  logic        rd_ready,
  output logic [32:0] rd_data
);

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb if (first) assume (!wr_rst_n && !rd_rst_n && !mem_rst_n);

  `FIFO_MODULE u_fifo (
    .wr_clk (clk), .wr_rst_n (wr_rst_n), .mem_rst_n (mem_rst_n),
    .scan_en (1'b0), .wr_valid (wr_valid), .wr_data (wr_data),
    .wr_ready (),
    .rd_clk (clk), .rd_rst_n (rd_rst_n), .rd_clear (rd_clear),
    .rd_valid (), .rd_data (rd_data), .rd_ready (rd_ready)
  );

  function automatic logic [2:0] ones(input logic [3:0] value);
    ones = 3'(value[0]) + 3'(value[1]) + 3'(value[2]) + 3'(value[3]);
  endfunction

  // Pointers of the last cycle, and whether a reset or clear acted since
  logic [3:0] wr_gray_q;
  logic [3:0] rd_gray_q;
  logic       wr_quiet_q;
  logic       rd_quiet_q;

  always_ff @(posedge clk) begin
    wr_gray_q  <= u_fifo.wr_gray;
    rd_gray_q  <= u_fifo.rd_gray;
    wr_quiet_q <= !first && wr_rst_n;
    rd_quiet_q <= !first && rd_rst_n && !rd_clear;
  end

  always_comb begin
    // Each pointer crosses as the Gray code of its count
    assert (u_fifo.wr_gray == (u_fifo.wr_bin ^ (u_fifo.wr_bin >> 1)));
    assert (u_fifo.rd_gray == (u_fifo.rd_bin ^ (u_fifo.rd_bin >> 1)));
    // and changes at most one bit at an edge outside reset and clear
    if (wr_quiet_q && wr_rst_n) assert (ones(u_fifo.wr_gray ^ wr_gray_q) <= 3'd1);
    if (rd_quiet_q && rd_rst_n) assert (ones(u_fifo.rd_gray ^ rd_gray_q) <= 3'd1);
  end

endmodule
