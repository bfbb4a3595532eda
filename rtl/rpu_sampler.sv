// ============================================================================
// rpu_sampler.sv  Layer coordinates, tap selection and bilinear filter
// ============================================================================

module rpu_sampler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         line_start,
  input  logic [10:0]  line_y,
  input  logic [31:0]  line_u0,
  input  logic [31:0]  line_v0,
  input  logic [31:0]  line_du,
  input  logic [31:0]  line_dv,
  input  logic         line_visible,

  input  logic [31:0]  mesh_ox,
  input  logic [31:0]  mesh_oy,

  input  logic [23:0]  slot_valid,
  input  logic [143:0] slot_tag,

  // Bank index is {row parity, word parity}
  output logic [3:0]   bank_rd_en,
  output logic [35:0]  bank_rd_addr,
  output logic [3:0]   bank_tap_a,
  output logic [3:0]   bank_tap_b,
  output logic [3:0]   bank_nibble,
  input  logic [15:0]  bank_pix_a,
  input  logic [15:0]  bank_pix_b,

  output logic [11:0]  value
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [6:0] clamp_word(input logic [11:0] word);
    if (word[11])           clamp_word = 7'd0;
    else if (word > 12'd79) clamp_word = 7'd79;
    else                    clamp_word = word[6:0];
  endfunction

  function automatic logic [4:0] slot_of(input logic [4:0] base, input logic [4:0] offset);
    logic [5:0] sum;
    sum = {1'b0, base} + {1'b0, offset};
    if (sum >= 6'd24) slot_of = 5'(sum - 6'd24);
    else              slot_of = sum[4:0];
  endfunction

  function automatic logic [8:0] pair_address(input logic [3:0] pair);
    pair_address = {pair, 5'b0} + {2'b0, pair, 3'b0};
  endfunction

  // ==========================================================================
  // P0 line state and coordinate accumulators
  // ==========================================================================

  logic              pixel_run;
  logic [10:0]       pixel_x;
  logic              layer_visible;
  logic [4:0]        window_base;
  logic signed [6:0] window_group;
  logic signed [6:0] window_group_next;

  // The window of line y starts at row y - 11, held as slot and row group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_run         <= 1'b0;
      pixel_x           <= '0;
      layer_visible     <= 1'b0;
      window_base       <= '0;
      window_group      <= '0;
      window_group_next <= '0;
    end else if (line_start) begin
      pixel_run     <= 1'b1;
      pixel_x       <= '0;
      layer_visible <= line_visible;
      if (line_y == 11'd0) begin
        window_base       <= 5'd13;
        window_group      <= -7'sd1;
        window_group_next <= 7'sd0;
      end else if (window_base == 5'd23) begin
        window_base       <= 5'd0;
        window_group      <= window_group + 7'sd1;
        window_group_next <= window_group_next + 7'sd1;
      end else begin
        window_base       <= window_base + 5'd1;
      end
    end else if (pixel_run) begin
      pixel_x <= pixel_x + 11'd1;
      if (pixel_x == 11'd1279) pixel_run <= 1'b0;
    end
  end

  logic        acc_clk;
  logic [31:0] acc_u;
  logic [31:0] acc_v;
  logic [15:0] first_row;

  assign first_row = {5'b0, line_y} - 16'd11;

  rpu_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (line_start | pixel_run),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  // v is held relative to the first window row
  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_u <= '0;
      acc_v <= '0;
    end else if (line_start) begin
      acc_u <= line_u0;
      acc_v <= line_v0 - {first_row, 16'b0};
    end else begin
      acc_u <= acc_u + line_du;
      acc_v <= acc_v + line_dv;
    end
  end

  // ==========================================================================
  // Slot presence for the current window
  // ==========================================================================

  logic [23:0] slot_present;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_present <= '0;
    end else begin
      for (int s = 0; s < 24; s++) begin
        if (5'(s) >= window_base)
          slot_present[s] <= slot_valid[s] & ({1'b0, slot_tag[6*s +: 6]} == window_group);
        else
          slot_present[s] <= slot_valid[s] & ({1'b0, slot_tag[6*s +: 6]} == window_group_next);
      end
    end
  end

  // ==========================================================================
  // P1 mesh offset, integer and fraction split
  // ==========================================================================

  // Only bits 31 to 12 of the sums are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] coord_u;
  logic [31:0] coord_v;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] col0;
  logic [15:0] rel0;
  logic [4:0]  rel1_low;

  assign coord_u = acc_u + mesh_ox;
  assign coord_v = acc_v + mesh_oy;
  assign col0     = coord_u[31:16];
  assign rel0     = coord_v[31:16];
  assign rel1_low = rel0[4:0] + 5'd1;

  logic       p1_valid;
  logic       p1_col0_ok;
  logic       p1_col1_ok;
  logic [6:0] p1_word0;
  logic       p1_word_step;
  logic [3:0] p1_nibble;
  logic [3:0] p1_frac_u;
  logic [3:0] p1_frac_v;
  logic       p1_row0_ok;
  logic       p1_row1_ok;
  logic [4:0] p1_slot0;
  logic [4:0] p1_slot1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid     <= 1'b0;
      p1_col0_ok   <= 1'b0;
      p1_col1_ok   <= 1'b0;
      p1_word0     <= '0;
      p1_word_step <= 1'b0;
      p1_nibble    <= '0;
      p1_frac_u    <= '0;
      p1_frac_v    <= '0;
      p1_row0_ok   <= 1'b0;
      p1_row1_ok   <= 1'b0;
      p1_slot0     <= '0;
      p1_slot1     <= '0;
    end else begin
      p1_valid     <= pixel_run & layer_visible;
      p1_col0_ok   <= ~col0[15] & (col0 <= 16'd1279);
      p1_col1_ok   <= (col0 == 16'hffff) | (~col0[15] & (col0 <= 16'd1278));
      p1_word0     <= clamp_word(col0[15:4]);
      p1_word_step <= (col0[3:0] == 4'hf) & ~col0[15] & (col0 < 16'd1264);
      p1_nibble    <= col0[3:0];
      p1_frac_u    <= coord_u[15:12];
      p1_frac_v    <= coord_v[15:12];
      p1_row0_ok   <= ~rel0[15] & (rel0 <= 16'd23);
      p1_row1_ok   <= (rel0 == 16'hffff) | (~rel0[15] & (rel0 <= 16'd22));
      p1_slot0     <= slot_of(window_base, rel0[4:0]);
      p1_slot1     <= slot_of(window_base, rel1_low);
    end
  end

  // ==========================================================================
  // P2 bank requests
  // ==========================================================================

  logic [31:0] present_lookup;
  logic        row0_valid;
  logic        row1_valid;

  // Slot numbers above 23 never occur and read as absent
  assign present_lookup = {8'b0, slot_present};
  assign row0_valid     = p1_valid & p1_row0_ok & present_lookup[p1_slot0];
  assign row1_valid     = p1_valid & p1_row1_ok & present_lookup[p1_slot1];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic       use_row0;
      logic [3:0] pair;
      logic       row_valid;
      use_row0  = (p1_slot0[0] == 1'(r));
      pair      = use_row0 ? p1_slot0[4:1] : p1_slot1[4:1];
      row_valid = use_row0 ? row0_valid : row1_valid;
      for (int p = 0; p < 2; p++) begin
        logic       tap_a;
        logic       tap_b;
        logic [5:0] word_pair;
        tap_a     = row_valid & p1_col0_ok & (p1_word0[0] == 1'(p));
        tap_b     = row_valid & p1_col1_ok & ((p1_word0[0] ^ p1_word_step) == 1'(p));
        word_pair = p1_word0[6:1] + {5'b0, (p == 0) & p1_word0[0] & p1_word_step};
        bank_tap_a[2*r+p]            = tap_a;
        bank_tap_b[2*r+p]            = tap_b;
        bank_rd_en[2*r+p]            = tap_a | tap_b;
        bank_rd_addr[9*(2*r+p) +: 9] = pair_address(pair) + {3'b0, word_pair};
      end
    end
  end

  assign bank_nibble = p1_nibble;

  // ==========================================================================
  // Fraction and row order alongside the banks, P2 to P5
  // ==========================================================================

  logic [8:0] side_p2;
  logic [8:0] side_p3;
  logic [8:0] side_p4;
  logic [8:0] side_p5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_p2 <= '0;
      side_p3 <= '0;
      side_p4 <= '0;
      side_p5 <= '0;
    end else begin
      side_p2 <= {p1_slot0[0], p1_frac_u, p1_frac_v};
      side_p3 <= side_p2;
      side_p4 <= side_p3;
      side_p5 <= side_p4;
    end
  end

  // ==========================================================================
  // P6 tap transport
  // ==========================================================================

  logic       top_parity;
  logic [3:0] even_a;
  logic [3:0] even_b;
  logic [3:0] odd_a;
  logic [3:0] odd_b;

  assign top_parity = side_p5[8];
  assign even_a     = bank_pix_a[3:0]   | bank_pix_a[7:4];
  assign even_b     = bank_pix_b[3:0]   | bank_pix_b[7:4];
  assign odd_a      = bank_pix_a[11:8]  | bank_pix_a[15:12];
  assign odd_b      = bank_pix_b[11:8]  | bank_pix_b[15:12];

  logic [3:0] tap_00;
  logic [3:0] tap_10;
  logic [3:0] tap_01;
  logic [3:0] tap_11;
  logic [3:0] p6_frac_u;
  logic [3:0] p6_frac_v;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_00    <= '0;
      tap_10    <= '0;
      tap_01    <= '0;
      tap_11    <= '0;
      p6_frac_u <= '0;
      p6_frac_v <= '0;
    end else begin
      tap_00    <= top_parity ? odd_a  : even_a;
      tap_10    <= top_parity ? odd_b  : even_b;
      tap_01    <= top_parity ? even_a : odd_a;
      tap_11    <= top_parity ? even_b : odd_b;
      p6_frac_u <= side_p5[7:4];
      p6_frac_v <= side_p5[3:0];
    end
  end

  // ==========================================================================
  // P7 horizontal and P8 vertical interpolation
  // ==========================================================================

  logic [7:0] weight_u0;
  logic [7:0] weight_u1;
  logic [7:0] top_next;
  logic [7:0] bottom_next;
  logic [7:0] top_mix;
  logic [7:0] bottom_mix;
  logic [3:0] p7_frac_v;

  assign weight_u1   = {4'b0, p6_frac_u};
  assign weight_u0   = 8'd16 - weight_u1;
  assign top_next    = {4'b0, tap_00} * weight_u0 + {4'b0, tap_10} * weight_u1;
  assign bottom_next = {4'b0, tap_01} * weight_u0 + {4'b0, tap_11} * weight_u1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_mix    <= '0;
      bottom_mix <= '0;
      p7_frac_v  <= '0;
    end else begin
      top_mix    <= top_next;
      bottom_mix <= bottom_next;
      p7_frac_v  <= p6_frac_v;
    end
  end

  logic [11:0] weight_v0;
  logic [11:0] weight_v1;
  logic [11:0] value_next;

  assign weight_v1  = {8'b0, p7_frac_v};
  assign weight_v0  = 12'd16 - weight_v1;
  assign value_next = {4'b0, top_mix} * weight_v0 + {4'b0, bottom_mix} * weight_v1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) value <= '0;
    else        value <= value_next;
  end

endmodule
