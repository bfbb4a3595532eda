`timescale 1ns/1ps
// ============================================================================
// read_rate_monitor.sv  Band macro access counts beside the testbench
// ============================================================================

module read_rate_monitor;

  localparam int BANKS = 8;

  localparam string BANK_NAMES [BANKS] = '{
    "u_bank_l0_r0_w0", "u_bank_l0_r0_w1", "u_bank_l0_r1_w0", "u_bank_l0_r1_w1",
    "u_bank_l1_r0_w0", "u_bank_l1_r0_w1", "u_bank_l1_r1_w0", "u_bank_l1_r1_w1"
  };

  // ==========================================================================
  // Bank pins
  // ==========================================================================

  logic [BANKS-1:0] pin_enable;
  logic [BANKS-1:0] pin_write;
  logic [BANKS-1:0] macro_men;
  logic [BANKS-1:0] macro_wen;
  logic [BANKS-1:0] macro_ren;

`define READ_RATE_BANK(INDEX, NAME) \
  assign pin_enable[INDEX] = kasane_rpu_tb.dut.NAME.pin_enable; \
  assign pin_write[INDEX]  = kasane_rpu_tb.dut.NAME.pin_write; \
  assign macro_men[INDEX]  = kasane_rpu_tb.dut.NAME.u_sram.u_macro.A_MEN; \
  assign macro_wen[INDEX]  = kasane_rpu_tb.dut.NAME.u_sram.u_macro.A_WEN; \
  assign macro_ren[INDEX]  = kasane_rpu_tb.dut.NAME.u_sram.u_macro.A_REN;

  `READ_RATE_BANK(0, u_bank_l0_r0_w0)
  `READ_RATE_BANK(1, u_bank_l0_r0_w1)
  `READ_RATE_BANK(2, u_bank_l0_r1_w0)
  `READ_RATE_BANK(3, u_bank_l0_r1_w1)
  `READ_RATE_BANK(4, u_bank_l1_r0_w0)
  `READ_RATE_BANK(5, u_bank_l1_r0_w1)
  `READ_RATE_BANK(6, u_bank_l1_r1_w0)
  `READ_RATE_BANK(7, u_bank_l1_r1_w1)

`undef READ_RATE_BANK

  // ==========================================================================
  // Counts
  // ==========================================================================

  longint unsigned cycles;
  longint unsigned requested [BANKS];
  longint unsigned issued    [BANKS];
  longint unsigned writes    [BANKS];
  longint unsigned ren_idle  [BANKS];

  // Counted at the falling edge, where the pins hold what the next rising
  // edge acts on. An unknown pin counts as low.
  always @(negedge kasane_rpu_tb.pix_clk) begin
    cycles++;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (pin_enable[bank] === 1'b1 && pin_write[bank] === 1'b0) requested[bank]++;
      if (macro_men[bank] === 1'b1 && macro_wen[bank] === 1'b0) issued[bank]++;
      if (macro_men[bank] === 1'b1 && macro_wen[bank] === 1'b1) writes[bank]++;
      if (macro_men[bank] !== 1'b1 && macro_ren[bank] === 1'b1) ren_idle[bank]++;
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  final begin
    string path;
    int    file;

    if (!$value$plusargs("read_rate_tsv=%s", path)) path = "read_rate.tsv";
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("read_rate: ERROR cannot write %s", path);
    end else begin
      $fdisplay(file, "bank\tcycles\trequested_reads\tissued_reads\twrites\tren_idle_cycles");
      for (int bank = 0; bank < BANKS; bank++)
        $fdisplay(file, "%s\t%0d\t%0d\t%0d\t%0d\t%0d", BANK_NAMES[bank], cycles, requested[bank],
                  issued[bank], writes[bank], ren_idle[bank]);
      $fclose(file);
      $display("read_rate: %0d banks over %0d cycles written to %s", BANKS, cycles, path);
    end
  end

endmodule
