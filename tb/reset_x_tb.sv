`timescale 1ns/1ps
// ============================================================================
// reset_x_tb.sv  No unknown control output after reset
// ============================================================================

module reset_x_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real PIX_PERIOD     = 8.6088;
  localparam real SNS_PERIOD     = 20.0;
  localparam real SNS_OFFSET     = 3.1;
  localparam real RESET_NS       = 200.0;
  localparam int  IDLE_CYCLES    = 300;
  localparam int  READY_TIMEOUT  = 64;
  localparam int  ACTIVE_TIMEOUT = 12000;
  localparam int  ACTIVE_CYCLES  = 1600;
  localparam int  REPORT_LIMIT   = 8;
  localparam real WATCHDOG_NS    = 500000.0;

  localparam logic [7:0] PACKET_SYNC  = 8'hA5;
  localparam logic [7:0] TYPE_NOP     = 8'h00;
  localparam logic [7:0] TYPE_CONFIG  = 8'h03;
  localparam logic [7:0] REG_CTRL     = 8'h00;
  localparam logic [7:0] REG_V_ACTIVE = 8'h02;
  localparam logic [7:0] REG_V_TOTAL  = 8'h03;
  localparam logic [7:0] REG_VSYNC    = 8'h05;
  localparam logic [7:0] REG_COMMIT   = 8'h0F;

  // Short frame, so that active video starts a few lines after the enable
  localparam int V_ACTIVE    = 16;
  localparam int V_TOTAL     = 20;
  localparam int VSYNC_START = 16;
  localparam int VSYNC_END   = 17;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        pix_clk    = 1'b0;
  logic        sns_clk    = 1'b0;
  logic        pix_rst_n  = 1'b0;
  logic        sns_rst_n  = 1'b0;
  logic [63:0] fs_tdata   = '0;
  logic        fs_tvalid  = 1'b0;
  logic        fs_tlast   = 1'b0;
  logic        fs_tuser   = 1'b0;
  logic [31:0] sns_tdata  = '0;
  logic        sns_tvalid = 1'b0;
  logic        sns_tlast  = 1'b0;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [7:0]  scan_in    = '0;

  wire         fs_tready;
  wire         sns_tready;
  wire  [7:0]  px_data;
  wire         px_de;
  wire         px_hsync;
  wire         px_vsync;
  wire  [7:0]  scan_out;

  kasane_rpu dut (
    .pix_clk    (pix_clk),
    .sns_clk    (sns_clk),
    .pix_rst_n  (pix_rst_n),
    .sns_rst_n  (sns_rst_n),
    .fs_tdata   (fs_tdata),
    .fs_tvalid  (fs_tvalid),
    .fs_tlast   (fs_tlast),
    .fs_tuser   (fs_tuser),
    .fs_tready  (fs_tready),
    .sns_tdata  (sns_tdata),
    .sns_tvalid (sns_tvalid),
    .sns_tlast  (sns_tlast),
    .sns_tready (sns_tready),
    .px_data    (px_data),
    .px_de      (px_de),
    .px_hsync   (px_hsync),
    .px_vsync   (px_vsync),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;

  initial begin
    #(SNS_OFFSET);
    forever #(SNS_PERIOD / 2) sns_clk = ~sns_clk;
  end

  // ==========================================================================
  // Unknown checks
  // ==========================================================================

  logic released = 1'b0;
  int   pix_checked;
  int   sns_checked;
  int   unknown_count;
  int   de_cycles;
  int   ready_cycles;

  task automatic check_known(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT)
        $display("reset_x: %s unknown at %0.1f ns", name, $realtime);
    end
  endtask

  // Outputs are read at the falling edge, half a cycle after they change
  always @(negedge pix_clk) begin
    if (released) begin
      pix_checked++;
      check_known("fs_tready", {7'd0, fs_tready});
      check_known("px_de", {7'd0, px_de});
      check_known("px_hsync", {7'd0, px_hsync});
      check_known("px_vsync", {7'd0, px_vsync});
      if (!$isunknown(px_de)) check_known("px_data", px_data);
      if (px_de === 1'b1) de_cycles++;
      if (fs_tready === 1'b1) ready_cycles++;
    end
  end

  always @(negedge sns_clk) begin
    if (released) begin
      sns_checked++;
      check_known("sns_tready", {7'd0, sns_tready});
    end
  end

  // ==========================================================================
  // Sensor link
  // ==========================================================================

  task automatic send_beat(logic [31:0] data, logic last);
    @(negedge sns_clk);
    sns_tdata  = data;
    sns_tlast  = last;
    sns_tvalid = 1'b1;
    do @(posedge sns_clk); while (sns_tready !== 1'b1);
    @(negedge sns_clk);
    sns_tvalid = 1'b0;
    sns_tlast  = 1'b0;
  endtask

  task automatic send_config(logic [7:0] address, logic [23:0] data);
    send_beat({PACKET_SYNC, TYPE_CONFIG, 16'd1}, 1'b0);
    send_beat({address, data}, 1'b1);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // A link that never shows ready must end the run, not hang it
  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "reset_x: FAIL, still running at %0.1f ns, %0d unknown output values", $realtime, unknown_count);
  end

  int waited;

  initial begin
    // Both resets held for the minimum time, then released together
    #(RESET_NS);
    pix_rst_n = 1'b1;
    sns_rst_n = 1'b1;
    released  = 1'b1;
    $display("reset_x: resets released at %0.1f ns", $realtime);

    waited = 0;
    while (sns_tready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(posedge sns_clk);
      waited++;
    end
    if (sns_tready !== 1'b1) $error("reset_x: sns_tready still low %0d sns_clk cycles after release", waited);
    repeat (IDLE_CYCLES) @(posedge pix_clk);

    // The parser drops everything up to the first beat with sns_tlast
    send_beat({PACKET_SYNC, TYPE_NOP, 16'd0}, 1'b1);
    send_config(REG_V_ACTIVE, 24'(V_ACTIVE));
    send_config(REG_V_TOTAL, 24'(V_TOTAL));
    send_config(REG_VSYNC, 24'((VSYNC_END << 12) | VSYNC_START));
    send_config(REG_CTRL, 24'd1);
    send_config(REG_COMMIT, 24'd0);
    $display("reset_x: video timing enabled at %0.1f ns", $realtime);

    waited = 0;
    while (px_de !== 1'b1 && waited < ACTIVE_TIMEOUT) begin
      @(posedge pix_clk);
      waited++;
    end
    if (px_de !== 1'b1) $error("reset_x: no active video %0d pix_clk cycles after the enable", waited);
    repeat (ACTIVE_CYCLES) @(posedge pix_clk);

    // Summary
    $display("reset_x: %0d pix_clk and %0d sns_clk cycles checked, %0d with px_de, %0d with fs_tready",
             pix_checked, sns_checked, de_cycles, ready_cycles);
    if (unknown_count != 0) $error("reset_x: FAIL, %0d unknown output values", unknown_count);
    else if (de_cycles == 0 || ready_cycles == 0) $error("reset_x: FAIL, the video timing never ran");
    else $display("reset_x: PASS");
    $finish;
  end

endmodule
