// ============================================================================
// rpu_line_setup.sv  Per-line start coordinate and step
// ============================================================================

module rpu_line_setup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pose_take,
  input  logic [10:0] setup_y,
  input  logic [71:0] pose,
  input  logic        seeded,
  input  logic [71:0] render_pose,
  input  logic [15:0] cfg_px_scale,

  output logic [31:0] ls_u0,
  output logic [31:0] ls_v0,
  output logic [31:0] ls_du,
  output logic [31:0] ls_dv,
  output logic        ls_visible
);

  localparam logic [19:0] ROLL_GAIN   = 20'd1608;
  localparam logic [19:0] HALF_WIDTH  = 20'd640;
  localparam logic [31:0] CENTRE_U    = 32'd41943040;
  localparam logic [31:0] CENTRE_V    = 32'd33554432;

  // ==========================================================================
  // Pose take
  // ==========================================================================

  logic [71:0] frame_render;
  logic [71:0] reference;
  logic [23:0] delta_yaw;
  logic [23:0] delta_pitch;
  logic [23:0] delta_roll;
  logic [11:0] line_offset;

  // The render pose of the header applies from the take of line 0 on
  assign reference = (setup_y == 11'd0) ? render_pose : frame_render;

  logic take_clk;

  rpu_clock_gate u_take_gate (
    .clk       (clk),
    .enable    (pose_take),
    .scan_en   (scan_en),
    .gated_clk (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_render <= '0;
      delta_yaw    <= '0;
      delta_pitch  <= '0;
      delta_roll   <= '0;
      line_offset  <= '0;
      ls_visible   <= 1'b0;
    end else begin
      frame_render <= reference;
      delta_yaw    <= pose[23:0]  - reference[23:0];
      delta_pitch  <= pose[47:24] - reference[47:24];
      delta_roll   <= pose[71:48] - reference[71:48];
      line_offset  <= {1'b0, setup_y} - 12'd512;
      ls_visible   <= seeded;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_ROLL,
    STEP_YAW,
    STEP_PITCH,
    STEP_SQUARE,
    STEP_SINE_LINE,
    STEP_COSINE_LINE,
    STEP_COSINE_WIDTH,
    STEP_SINE_WIDTH
  } step_t;

  step_t       step;
  logic [2:0]  wait_count;
  logic        issue;
  logic        issue_high;
  logic [24:0] operand_a;
  logic [19:0] operand_b;
  logic [19:0] sine;
  logic [19:0] cosine;
  logic [44:0] product;

  // Each product takes two passes, low half of b first, and is awaited
  // before the next is issued. That is well inside the blanking budget.
  assign issue_high = (wait_count == 3'd4);

  always_comb begin
    issue     = (wait_count == 3'd0) || issue_high;
    operand_a = '0;
    operand_b = '0;
    unique case (step)
      STEP_ROLL: begin
        operand_a = {delta_roll[23], delta_roll};
        operand_b = ROLL_GAIN;
      end
      STEP_YAW: begin
        operand_a = {delta_yaw[23], delta_yaw};
        operand_b = {4'd0, cfg_px_scale};
      end
      STEP_PITCH: begin
        operand_a = {delta_pitch[23], delta_pitch};
        operand_b = {4'd0, cfg_px_scale};
      end
      STEP_SQUARE: begin
        operand_a = {{5{sine[19]}}, sine};
        operand_b = sine;
      end
      STEP_SINE_LINE: begin
        operand_a = {{5{sine[19]}}, sine};
        operand_b = {{8{line_offset[11]}}, line_offset};
      end
      STEP_COSINE_LINE: begin
        operand_a = {{5{cosine[19]}}, cosine};
        operand_b = {{8{line_offset[11]}}, line_offset};
      end
      STEP_COSINE_WIDTH: begin
        operand_a = {{5{cosine[19]}}, cosine};
        operand_b = HALF_WIDTH;
      end
      STEP_SINE_WIDTH: begin
        operand_a = {{5{sine[19]}}, sine};
        operand_b = HALF_WIDTH;
      end
      default: issue = 1'b0;
    endcase
  end

  // ==========================================================================
  // Shared multiplier
  // ==========================================================================

  logic signed [24:0] stage0_a;
  logic signed [10:0] stage0_b;
  logic               stage0_high;
  logic signed [35:0] stage1_part;
  logic               stage1_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_a    <= '0;
      stage0_b    <= '0;
      stage0_high <= 1'b0;
      stage1_part <= '0;
      stage1_high <= 1'b0;
      product     <= '0;
    end else begin
      stage0_a    <= operand_a;
      stage0_b    <= issue_high ? {operand_b[19], operand_b[19:10]} : {1'b0, operand_b[9:0]};
      stage0_high <= issue_high;
      stage1_part <= stage0_a * stage0_b;
      stage1_high <= stage0_high;
      if (stage1_high) product <= product + {stage1_part[34:0], 10'd0};
      else             product <= {{9{stage1_part[35]}}, stage1_part};
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  logic        product_ready;
  logic [31:0] product_low;
  logic [31:0] product_shift8;
  logic [19:0] product_shift16;
  logic [31:0] product_shift17;
  logic [31:0] sine_wide;
  logic [31:0] cosine_wide;

  // The product register holds a result four cycles after its issue
  assign product_ready   = (wait_count == 3'd1);
  assign product_low     = product[31:0];
  assign product_shift8  = product[39:8];
  assign product_shift16 = product[35:16];
  assign product_shift17 = {{4{product[44]}}, product[44:17]};
  assign sine_wide       = {{12{sine[19]}}, sine};
  assign cosine_wide     = {{12{cosine[19]}}, cosine};

  // ==========================================================================
  // Accumulation
  // ==========================================================================

  logic [31:0] sum_base;
  logic [31:0] sum_operand;
  logic        sum_subtract;
  logic [31:0] sum;

  always_comb begin
    sum_base     = ls_u0;
    sum_operand  = product_low;
    sum_subtract = 1'b0;
    unique case (step)
      STEP_YAW: begin
        sum_base    = CENTRE_U;
        sum_operand = product_shift8;
      end
      STEP_PITCH: begin
        sum_base    = CENTRE_V;
        sum_operand = product_shift8;
      end
      STEP_SINE_LINE:    sum_subtract = 1'b1;
      STEP_COSINE_LINE:  sum_base     = ls_v0;
      STEP_COSINE_WIDTH: sum_subtract = 1'b1;
      STEP_SINE_WIDTH: begin
        sum_base     = ls_v0;
        sum_subtract = 1'b1;
      end
      default: ;
    endcase
    sum = sum_subtract ? sum_base - sum_operand : sum_base + sum_operand;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step       <= STEP_IDLE;
      wait_count <= '0;
    end else if (pose_take) begin
      step       <= STEP_ROLL;
      wait_count <= '0;
    end else begin
      if (wait_count == 3'd0 && issue) wait_count <= 3'd4;
      else if (wait_count != 3'd0)     wait_count <= wait_count - 3'd1;

      if (product_ready) begin
        unique case (step)
          STEP_ROLL:         step <= STEP_YAW;
          STEP_YAW:          step <= STEP_PITCH;
          STEP_PITCH:        step <= STEP_SQUARE;
          STEP_SQUARE:       step <= STEP_SINE_LINE;
          STEP_SINE_LINE:    step <= STEP_COSINE_LINE;
          STEP_COSINE_LINE:  step <= STEP_COSINE_WIDTH;
          STEP_COSINE_WIDTH: step <= STEP_SINE_WIDTH;
          default:           step <= STEP_IDLE;
        endcase
      end
    end
  end

  // Step results
  logic result_due;
  logic sine_clk;
  logic cosine_clk;
  logic u0_clk;
  logic v0_clk;

  assign result_due = product_ready && !pose_take;

  rpu_clock_gate u_sine_gate (
    .clk       (clk),
    .enable    (result_due && (step == STEP_ROLL)),
    .scan_en   (scan_en),
    .gated_clk (sine_clk)
  );

  rpu_clock_gate u_cosine_gate (
    .clk       (clk),
    .enable    (result_due && (step == STEP_SQUARE)),
    .scan_en   (scan_en),
    .gated_clk (cosine_clk)
  );

  rpu_clock_gate u_u0_gate (
    .clk       (clk),
    .enable    (result_due && (step inside {STEP_YAW, STEP_SINE_LINE, STEP_COSINE_WIDTH})),
    .scan_en   (scan_en),
    .gated_clk (u0_clk)
  );

  rpu_clock_gate u_v0_gate (
    .clk       (clk),
    .enable    (result_due && (step inside {STEP_PITCH, STEP_COSINE_LINE, STEP_SINE_WIDTH})),
    .scan_en   (scan_en),
    .gated_clk (v0_clk)
  );

  always_ff @(posedge sine_clk or negedge rst_n) begin
    if (!rst_n) sine <= '0;
    else        sine <= product_shift16;
  end

  always_ff @(posedge cosine_clk or negedge rst_n) begin
    if (!rst_n) cosine <= '0;
    else        cosine <= 20'(32'd65536 - product_shift17);
  end

  // The outputs are the working registers. They settle within the setup
  // window after a take and hold until the next one.
  always_ff @(posedge u0_clk or negedge rst_n) begin
    if (!rst_n) ls_u0 <= '0;
    else        ls_u0 <= sum;
  end

  always_ff @(posedge v0_clk or negedge rst_n) begin
    if (!rst_n) ls_v0 <= '0;
    else        ls_v0 <= sum;
  end

  assign ls_du = cosine_wide;
  assign ls_dv = sine_wide;

endmodule
