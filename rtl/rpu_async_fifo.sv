// ============================================================================
// rpu_async_fifo.sv  Dual-clock FIFO with Gray pointers
// ============================================================================

module rpu_async_fifo #(
  parameter int WIDTH = 33,
  parameter int ADDR  = 3
) (
  // Write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             mem_rst_n,
  input  logic             scan_en,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  // Read side
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  localparam int ENTRIES = 1 << ADDR;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [ADDR:0]  wr_bin;
  logic [ADDR:0]  wr_gray;
  logic [ADDR:0]  rd_gray;
  logic [ADDR:0]  wr_bin_next;
  logic [ADDR:0]  rd_gray_wrclk;
  logic [ADDR:0]  rd_bin_wrclk;
  logic [ADDR:0]  fill_next;
  logic           wr_accept;

  assign wr_accept   = wr_valid & wr_ready;
  assign wr_bin_next = wr_bin + {{ADDR{1'b0}}, wr_accept};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  rpu_sync #(.WIDTH(ADDR + 1), .STAGES(2)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_wrclk)
  );

  always_comb begin
    rd_bin_wrclk[ADDR] = rd_gray_wrclk[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) rd_bin_wrclk[i] = rd_bin_wrclk[i+1] ^ rd_gray_wrclk[i];
  end

  // Ready is registered for the port budget, and the pessimistic read pointer
  // keeps it safe.
  assign fill_next = wr_bin_next - rd_bin_wrclk;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) wr_ready <= 1'b0;
    else           wr_ready <= (fill_next != ENTRIES[ADDR:0]);
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  // The words are cleared only by the pixel-side reset. A sensor reset must not
  // change a word that the read side may still take before link_clear arrives.
  logic [WIDTH-1:0] word [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    rpu_clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (wr_accept && (wr_bin[ADDR-1:0] == e[ADDR-1:0])),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge mem_rst_n) begin
      if (!mem_rst_n) entry_q <= '0;
      else            entry_q <= wr_data;
    end

    assign word[e] = entry_q;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [ADDR:0] rd_bin;
  logic [ADDR:0] rd_bin_next;
  logic [ADDR:0] wr_gray_rdclk;
  logic          rd_accept;

  // One stage more than the clear, so a pointer cut by a sensor reset is never
  // seen ahead of link_clear.
  rpu_sync #(.WIDTH(ADDR + 1), .STAGES(3)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_rdclk)
  );

  assign rd_valid    = !rd_clear && (rd_gray != wr_gray_rdclk);
  assign rd_accept   = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin + {{ADDR{1'b0}}, rd_accept};
  assign rd_data     = word[rd_bin[ADDR-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
