// ============================================================================
// rpu_band_bank.sv  Band bank with pin registers and pixel extraction
// ============================================================================

module rpu_band_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  input  logic        rd_tap_a,
  input  logic        rd_tap_b,
  input  logic [3:0]  rd_nibble,

  // Write data arrives a cycle after its enable and address, with the pins
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,

  output logic [3:0]  pix_a,
  output logic [3:0]  pix_b
);

  // ==========================================================================
  // P2 pin registers
  // ==========================================================================

  logic        pin_enable;
  logic        pin_write;
  logic [8:0]  pin_addr;
  logic        tap_a_p2;
  logic        tap_b_p2;
  logic [3:0]  nibble_p2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_write  <= 1'b0;
      pin_addr   <= '0;
      tap_a_p2   <= 1'b0;
      tap_b_p2   <= 1'b0;
      nibble_p2  <= '0;
    end else begin
      pin_enable <= wr_en | rd_en;
      pin_write  <= wr_en;
      pin_addr   <= wr_en ? wr_addr : rd_addr;
      tap_a_p2   <= rd_tap_a & ~wr_en;
      tap_b_p2   <= rd_tap_b & ~wr_en;
      nibble_p2  <= rd_nibble;
    end
  end

  // ==========================================================================
  // P3 macro access
  // ==========================================================================

  logic [63:0] macro_rdata;
  logic        tap_a_p3;
  logic        tap_b_p3;
  logic [3:0]  nibble_p3;

  rpu_sram_512x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pin_enable),
    .write   (pin_write),
    .addr    (pin_addr),
    .wdata   (wr_data),
    .rdata   (macro_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_a_p3  <= 1'b0;
      tap_b_p3  <= 1'b0;
      nibble_p3 <= '0;
    end else begin
      tap_a_p3  <= tap_a_p2;
      tap_b_p3  <= tap_b_p2;
      nibble_p3 <= nibble_p2;
    end
  end

  // ==========================================================================
  // P4 read data capture
  // ==========================================================================

  // A_DOUT feeds these flops with no logic in between, because the access
  // time leaves about half a nanosecond at the slow corner when aged.
  logic [63:0] read_word;
  logic        tap_a_p4;
  logic        tap_b_p4;
  logic [3:0]  nibble_p4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      tap_a_p4  <= 1'b0;
      tap_b_p4  <= 1'b0;
      nibble_p4 <= '0;
    end else begin
      read_word <= macro_rdata;
      tap_a_p4  <= tap_a_p3;
      tap_b_p4  <= tap_b_p3;
      nibble_p4 <= nibble_p3;
    end
  end

  // ==========================================================================
  // P5 two-pixel extraction
  // ==========================================================================

  logic [3:0] nibble_next;
  logic [3:0] word_pix_a;
  logic [3:0] word_pix_b;

  assign nibble_next = nibble_p4 + 4'd1;
  assign word_pix_a  = read_word[{nibble_p4, 2'b00} +: 4];
  assign word_pix_b  = read_word[{nibble_next, 2'b00} +: 4];

  // Masked taps read as zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_a <= '0;
      pix_b <= '0;
    end else begin
      pix_a <= tap_a_p4 ? word_pix_a : 4'd0;
      pix_b <= tap_b_p4 ? word_pix_b : 4'd0;
    end
  end

endmodule
