`timescale 1ns/1ps
// ============================================================================
// bank_compare_tb.sv  Gated band bank against the release 1.3 bank
// ============================================================================

module bank_compare_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  MIN_CYCLES      = 1000000;
  localparam int  RESET_CYCLES    = 4;
  localparam int  WORDS           = 512;
  localparam int  REPORT_LIMIT    = 10;

  // Stream mix in percent of cycles
  localparam int  WRITE_PERCENT   = 5;
  localparam int  BOTH_PERCENT    = 2;
  localparam int  IDLE_PERCENT    = 10;
  localparam int  MASK_PERCENT    = 10;

  // Mean gaps between pulses, in cycles
  localparam int  RESET_GAP       = 25000;
  localparam int  SCAN_GAP        = 5000;

  int unsigned cycle_limit = 1100000;
  int unsigned seed        = 1;

  // ==========================================================================
  // Banks under test
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        scan_en   = 1'b0;
  logic        rd_en     = 1'b0;
  logic [8:0]  rd_addr   = '0;
  logic        rd_tap_a  = 1'b0;
  logic        rd_tap_b  = 1'b0;
  logic [3:0]  rd_nibble = '0;
  logic        wr_en     = 1'b0;
  logic [8:0]  wr_addr   = '0;
  logic [63:0] wr_data   = '0;

  logic [3:0]  gated_pix_a;
  logic [3:0]  gated_pix_b;
  logic [3:0]  release13_pix_a;
  logic [3:0]  release13_pix_b;

  rpu_band_bank u_gated (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_tap_a  (rd_tap_a),
    .rd_tap_b  (rd_tap_b),
    .rd_nibble (rd_nibble),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .pix_a     (gated_pix_a),
    .pix_b     (gated_pix_b)
  );

  rpu_band_bank_r13 u_release13 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_tap_a  (rd_tap_a),
    .rd_tap_b  (rd_tap_b),
    .rd_nibble (rd_nibble),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .pix_a     (release13_pix_a),
    .pix_b     (release13_pix_b)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // Counters
  // ==========================================================================

  longint unsigned cycles               = 0;
  longint unsigned mismatches           = 0;
  longint unsigned requested            = 0;
  longint unsigned requested_release13  = 0;
  longint unsigned issued_gated         = 0;
  longint unsigned issued_release13     = 0;
  longint unsigned pin_writes           = 0;
  longint unsigned new_address_reads    = 0;
  longint unsigned scan_cycles          = 0;
  longint unsigned scan_pulses          = 0;
  longint unsigned reset_pulses         = 0;

  // Patterns of a line, counted at the pins
  longint unsigned equal_reads          = 0;
  longint unsigned write_same_between   = 0;
  longint unsigned write_other_between  = 0;
  longint unsigned read_and_write       = 0;
  longint unsigned masked_reads         = 0;
  longint unsigned reads_after_reset    = 0;

  logic        comparing        = 1'b0;
  logic        last_read_valid  = 1'b0;
  logic [8:0]  last_read_addr   = '0;
  logic        write_same_seen  = 1'b0;
  logic        write_other_seen = 1'b0;

  // ==========================================================================
  // Compare and count
  // ==========================================================================

  // Sampled at the falling edge, before new inputs are driven, so the macro
  // pins show what the next rising edge will act on
  task automatic sample_cycle();
    logic pin_read;
    logic gated_read;
    logic release13_read;

    if (!comparing) return;
    cycles++;

    if ($isunknown({gated_pix_a, gated_pix_b, release13_pix_a, release13_pix_b}) ||
        gated_pix_a != release13_pix_a || gated_pix_b != release13_pix_b) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT)
        $display("bank_check: mismatch at cycle %0d: pix_a %h/%h pix_b %h/%h (gated/release 1.3)",
                 cycles, gated_pix_a, release13_pix_a, gated_pix_b, release13_pix_b);
    end

    pin_read       = u_gated.pin_enable & ~u_gated.pin_write;
    gated_read     = u_gated.u_sram.u_macro.A_MEN & ~u_gated.u_sram.u_macro.A_WEN;
    release13_read = u_release13.u_sram.u_macro.A_MEN & ~u_release13.u_sram.u_macro.A_WEN;

    requested           += pin_read;
    requested_release13 += u_release13.pin_enable & ~u_release13.pin_write;
    issued_gated        += gated_read;
    issued_release13    += release13_read;
    scan_cycles         += scan_en;

    if (pin_read) begin
      if (!last_read_valid || u_gated.pin_addr != last_read_addr) begin
        new_address_reads++;
      end else if (write_same_seen) begin
        write_same_between++;
      end else if (write_other_seen) begin
        write_other_between++;
      end else begin
        equal_reads++;
      end
      if (!u_gated.tap_a_p2 || !u_gated.tap_b_p2) masked_reads++;
      last_read_valid  = 1'b1;
      last_read_addr   = u_gated.pin_addr;
      write_same_seen  = 1'b0;
      write_other_seen = 1'b0;
    end

    if (u_gated.pin_enable && u_gated.pin_write) begin
      pin_writes++;
      if (last_read_valid && u_gated.pin_addr == last_read_addr) write_same_seen = 1'b1;
      else write_other_seen = 1'b1;
    end
  endtask

  // ==========================================================================
  // Request stream
  // ==========================================================================

  logic [8:0]  run_addr   = '0;
  int unsigned run_left   = 0;
  int unsigned reset_left = 0;
  int unsigned scan_left  = 0;

  function automatic logic [8:0] pick_address(logic [8:0] near);
    int unsigned choice = $urandom_range(99);
    if (choice < 25) return near + 9'd1;
    if (choice < 35) return near;
    return 9'($urandom_range(WORDS - 1));
  endfunction

  // Most runs are as long as a word lasts along a line, some are short as
  // with roll or a steep mesh gradient
  function automatic int unsigned pick_run();
    if ($urandom_range(7) == 0) return $urandom_range(3, 1);
    return $urandom_range(56, 8);
  endfunction

  task automatic drive_cycle();
    int unsigned choice;
    logic        released = 1'b0;

    // Pulses of reset and scan_en in mid-run
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n    = 1'b1;
        released = 1'b1;
      end
    end else if ($urandom_range(RESET_GAP - 1) == 0) begin
      reset_left = $urandom_range(3, 1);
      rst_n      = 1'b0;
      reset_pulses++;
    end

    if (scan_left > 0) begin
      scan_left--;
      if (scan_left == 0) scan_en = 1'b0;
    end else if ($urandom_range(SCAN_GAP - 1) == 0) begin
      scan_left = $urandom_range(4, 1);
      scan_en   = 1'b1;
      scan_pulses++;
    end

    // Write data follows its enable by a cycle, so new data every cycle
    wr_data   = {$urandom, $urandom};
    rd_tap_a  = $urandom_range(99) >= MASK_PERCENT;
    rd_tap_b  = $urandom_range(99) >= MASK_PERCENT;
    rd_nibble = 4'($urandom_range(15));

    choice = $urandom_range(99);
    if (choice < WRITE_PERCENT + BOTH_PERCENT) begin
      wr_en   = 1'b1;
      wr_addr = $urandom_range(1) ? run_addr : 9'($urandom_range(WORDS - 1));
      rd_en   = choice >= WRITE_PERCENT;
      rd_addr = run_addr;
      if (rd_en && rst_n) read_and_write++;
    end else if (choice < WRITE_PERCENT + BOTH_PERCENT + IDLE_PERCENT) begin
      wr_en   = 1'b0;
      wr_addr = 9'($urandom_range(WORDS - 1));
      rd_en   = 1'b0;
      rd_addr = 9'($urandom_range(WORDS - 1));
    end else begin
      if (run_left == 0) begin
        run_addr = pick_address(run_addr);
        run_left = pick_run();
      end
      run_left--;
      wr_en   = 1'b0;
      rd_en   = 1'b1;
      rd_addr = run_addr;
    end
    if (released && rd_en && !wr_en) reads_after_reset++;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string failures;
    real   gated_share;
    real   release13_share;
    real   bound_share;
    longint unsigned bound_reads;

    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Reset, then fill every word so that both macros hold the same data
    repeat (RESET_CYCLES) @(negedge clk);
    comparing = 1'b1;
    rst_n     = 1'b1;
    for (int address = 0; address < WORDS; address++) begin
      sample_cycle();
      wr_en   = 1'b1;
      wr_addr = 9'(address);
      wr_data = {$urandom, $urandom};
      @(negedge clk);
    end

    // One read with masked taps, because the two macros hold different
    // words on A_DOUT until their first read
    sample_cycle();
    wr_en    = 1'b0;
    rd_en    = 1'b1;
    rd_addr  = '0;
    rd_tap_a = 1'b0;
    rd_tap_b = 1'b0;
    @(negedge clk);
    run_addr = 9'($urandom_range(WORDS - 1));

    while (cycles < cycle_limit) begin
      sample_cycle();
      drive_cycle();
      @(negedge clk);
    end

    // Summary
    // Every issued read of a correct gate is one of: a read whose address
    // differs from the last requested read, or the first read after a write,
    // a scan_en cycle or a reset. Their sum bounds the gated reads.
    bound_reads     = new_address_reads + pin_writes + scan_cycles + reset_pulses + 1;
    gated_share     = requested > 0 ? real'(issued_gated) / real'(requested) : 1.0;
    release13_share = requested > 0 ? real'(issued_release13) / real'(requested) : 0.0;
    bound_share     = requested > 0 ? real'(bound_reads) / real'(requested) : 0.0;

    $display("bank_check: seed %0d, %0d cycles compared after reset, %0d resets, %0d scan_en pulses (%0d cycles)",
             seed, cycles, reset_pulses, scan_pulses, scan_cycles);
    $display("bank_check: patterns: %0d equal-address reads, %0d with a write of the same address between, %0d with a write of another address between",
             equal_reads, write_same_between, write_other_between);
    $display("bank_check: patterns: %0d rd_en with wr_en, %0d masked-tap reads, %0d reads in the first cycle after reset, %0d writes",
             read_and_write, masked_reads, reads_after_reset, pin_writes);
    $display("bank_check: mismatches %0d", mismatches);
    $display("bank_check: requested reads %0d, %0.4f of cycles", requested, real'(requested) / real'(cycles));
    $display("bank_check: release 1.3 issued reads %0d, %0.4f of requested, %0.4f of cycles",
             issued_release13, release13_share, real'(issued_release13) / real'(cycles));
    $display("bank_check: gated issued reads %0d, %0.4f of requested, %0.4f of cycles",
             issued_gated, gated_share, real'(issued_gated) / real'(cycles));
    $display("bank_check: bound %0d reads, %0.4f of requested (%0d new addresses, %0d writes, %0d scan_en cycles, %0d resets, 1 first read)",
             bound_reads, bound_share, new_address_reads, pin_writes, scan_cycles, reset_pulses);

    failures = "";
    if (cycles < MIN_CYCLES)
      failures = {failures, $sformatf(" only %0d cycles compared;", cycles)};
    if (mismatches != 0)
      failures = {failures, $sformatf(" %0d mismatches;", mismatches)};
    if (requested != requested_release13)
      failures = {failures, $sformatf(" requested reads differ at the pins (%0d/%0d);", requested, requested_release13)};
    if (issued_gated > bound_reads)
      failures = {failures, $sformatf(" gated read share %0.4f above the bound %0.4f;", gated_share, bound_share)};
    if (equal_reads == 0 || write_same_between == 0 || write_other_between == 0 || read_and_write == 0 ||
        masked_reads == 0 || reads_after_reset == 0 || reset_pulses == 0 || scan_pulses == 0)
      failures = {failures, " a pattern of the stream never occurred;"};

    if (failures == "") begin
      $display("bank_check: PASS");
      $finish;
    end else begin
      $display("bank_check: FAIL%s", failures);
      $fatal(1, "bank_check failed");
    end
  end

endmodule
