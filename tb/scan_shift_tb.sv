`timescale 1ns/1ps
// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain of the netlist
// ============================================================================

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CHAINS       = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int  EXTRA_BITS   = 256;
  localparam int  REPORT_LIMIT = 4;

  int chain_length [CHAINS];
  int chain_offset [CHAINS];
  int longest;
  int total;
  int shift_cycles;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        pix_clk   = 1'b0;
  logic        sns_clk   = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        sns_rst_n = 1'b1;
  logic        scan_en   = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in   = '0;
  wire  [7:0]  scan_out;

  wire         fs_tready;
  wire         sns_tready;
  wire  [7:0]  px_data;
  wire         px_de;
  wire         px_hsync;
  wire         px_vsync;

  kasane_rpu dut (
    .pix_clk    (pix_clk),
    .sns_clk    (sns_clk),
    .pix_rst_n  (pix_rst_n),
    .sns_rst_n  (sns_rst_n),
    .fs_tdata   (64'd0),
    .fs_tvalid  (1'b0),
    .fs_tlast   (1'b0),
    .fs_tuser   (1'b0),
    .fs_tready  (fs_tready),
    .sns_tdata  (32'd0),
    .sns_tvalid (1'b0),
    .sns_tlast  (1'b0),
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

  // Both clocks run in phase at the shift period
  always #(SHIFT_PERIOD / 2) pix_clk = ~pix_clk;
  always #(SHIFT_PERIOD / 2) sns_clk = ~sns_clk;

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Each chain gets its own 31-bit PRBS, so a chain that reaches the wrong
  // port, or is one flop longer or shorter, reads back the wrong bits.
  logic [30:0] prbs    [CHAINS];
  logic        driven  [CHAINS][$];

  function automatic logic [30:0] prbs_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // ==========================================================================
  // Chain order
  // ==========================================================================

  // The Q of every flop of the chain order file, chain by chain in shift
  // order, read by hierarchical reference into the netlist.
  scan_order_probe order_probe ();

  int flop_samples [];
  bit flop_wrong   [];

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int flops_compared   [CHAINS];
  int flops_mismatched [CHAINS];
  int samples          [CHAINS];
  int failures;

  initial begin
    // Chain lengths
    longest = 0;
    total   = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]))
        $fatal(1, "scan: no length for chain %0d (+chain_length_%0d=N)", chain, chain);
      if (chain_length[chain] < 1)
        $fatal(1, "scan: chain %0d has length %0d", chain, chain_length[chain]);
      if (chain_length[chain] > longest) longest = chain_length[chain];
      chain_offset[chain] = total;
      total += chain_length[chain];
      prbs[chain] = 31'h0ACE_0001 ^ (31'(chain + 1) << 20) ^ 31'(chain * 'h1357);
    end
    if (total != order_probe.FLOPS)
      $fatal(1, "scan: the chain lengths add up to %0d flops, the order probe holds %0d", total, order_probe.FLOPS);
    flop_samples = new[total];
    flop_wrong   = new[total];
    shift_cycles = longest + EXTRA_BITS;
    $display("scan: %0d shift cycles at %0.1f ns, longest chain %0d", shift_cycles, SHIFT_PERIOD, longest);

    // After the rising edge numbered k, the flop at position p holds bit
    // k - p, so the tail of a chain of length L drives bit k - L + 1.
    // Every flop is compared in each cycle from the one that fills it, at
    // least EXTRA_BITS cycles. Any 31 bits in a row of the sequence occur
    // once in it, so a flop at another position of its chain is seen even
    // where it holds the expected bit in a single cycle.
    for (int cycle = 0; cycle <= shift_cycles; cycle++) begin
      @(negedge pix_clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          automatic int source = cycle - chain_length[chain];
          if (source < 0) continue;
          compared[chain]++;
          if (scan_out[chain] !== driven[chain][source]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT)
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)",
                       chain, cycle - 1, scan_out[chain], driven[chain][source], source);
          end
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < chain_length[chain]; position++) begin
            automatic int   index = chain_offset[chain] + position;
            automatic int   bit_number = cycle - 1 - position;
            automatic logic held;
            if (bit_number < 0) break;
            held = order_probe.q[index];
            flop_samples[index]++;
            samples[chain]++;
            if (held !== driven[chain][bit_number] && !flop_wrong[index]) begin
              flop_wrong[index] = 1'b1;
              flops_mismatched[chain]++;
              if (flops_mismatched[chain] <= REPORT_LIMIT)
                $display("scan: chain %0d position %0d (%s): Q %b at cycle %0d, expected %b (bit %0d)",
                         chain, position, order_probe.name[index], held, cycle - 1,
                         driven[chain][bit_number], bit_number);
            end
          end
        end
      end
      if (cycle < shift_cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          prbs[chain] = prbs_step(prbs[chain]);
          driven[chain].push_back(prbs[chain][0]);
          scan_in[chain] = prbs[chain][0];
        end
      end
    end

    // Summary
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] == 0 || mismatches[chain] != 0) failures++;
      $display("scan: chain %0d, %0d flops, %0d bits compared, %0d mismatches: %s",
               chain, chain_length[chain], compared[chain], mismatches[chain],
               (compared[chain] != 0 && mismatches[chain] == 0) ? "PASS" : "FAIL");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++)
        if (flop_samples[chain_offset[chain] + position] > 0) flops_compared[chain]++;
      if (flops_compared[chain] != chain_length[chain] || flops_mismatched[chain] != 0) failures++;
      $display("scan: chain %0d order, %0d of %0d flops compared in %0d samples, %0d mismatched: %s",
               chain, flops_compared[chain], chain_length[chain], samples[chain], flops_mismatched[chain],
               (flops_compared[chain] == chain_length[chain] && flops_mismatched[chain] == 0) ? "PASS" : "FAIL");
    end
    if (failures != 0) $error("scan: FAIL, %0d failed checks over %0d chains", failures, CHAINS);
    else $display("scan: PASS, %0d chains, shift and order of %0d flops", CHAINS, total);
    $finish;
  end

endmodule
