// ============================================================================
// rpu_pose_fusion.sv  Gyro integration, pose history and fix correction
// ============================================================================

module rpu_pose_fusion #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        imu_valid,
  input  logic [71:0] imu_delta,
  input  logic        fix_valid,
  input  logic [71:0] fix_pose,
  input  logic [15:0] fix_latency,
  input  logic [15:0] cfg_lead,
  input  logic [3:0]  cfg_fusion_shift,

  output logic [71:0] pose,
  output logic        seeded
);

  localparam int ENTRIES = DEPTH + 1;
  localparam int POINTS  = DEPTH + 2;

  localparam logic [1:0] TAG_FIX = 2'd3;

  // ==========================================================================
  // Time base
  // ==========================================================================

  logic [9:0]  prescaler;
  logic [23:0] timebase;
  logic        timebase_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) prescaler <= '0;
    else        prescaler <= prescaler + 10'd1;
  end

  rpu_clock_gate u_timebase_gate (
    .clk       (clk),
    .enable    (prescaler == 10'd1023),
    .scan_en   (scan_en),
    .gated_clk (timebase_clk)
  );

  always_ff @(posedge timebase_clk or negedge rst_n) begin
    if (!rst_n) timebase <= '0;
    else        timebase <= timebase + 24'd1;
  end

  // ==========================================================================
  // Gyro integration and history
  // ==========================================================================

  logic [23:0] integral [3];
  logic [23:0] integral_next [3];
  logic [23:0] delta_last [3];
  logic [23:0] stamp_last;
  logic        live_valid;
  logic [1:0]  imu_count;
  logic        push;

  logic [23:0] hist_stamp [ENTRIES];
  logic [71:0] hist_integral [ENTRIES];
  logic        hist_valid [ENTRIES];

  always_comb begin
    for (int a = 0; a < 3; a++) integral_next[a] = integral[a] + imu_delta[24*a +: 24];
  end

  assign push = imu_valid && (imu_count == 2'd3);

  logic integral_clk;

  rpu_clock_gate u_integral_gate (
    .clk       (clk),
    .enable    (imu_valid),
    .scan_en   (scan_en),
    .gated_clk (integral_clk)
  );

  always_ff @(posedge integral_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 3; a++) begin
        integral[a]   <= '0;
        delta_last[a] <= '0;
      end
      stamp_last <= '0;
      live_valid <= 1'b0;
      imu_count  <= '0;
    end else begin
      for (int a = 0; a < 3; a++) begin
        integral[a]   <= integral_next[a];
        delta_last[a] <= imu_delta[24*a +: 24];
      end
      stamp_last <= timebase;
      live_valid <= 1'b1;
      imu_count  <= imu_count + 2'd1;
    end
  end

  // Entry 0 takes the new point and every older entry its neighbour
  for (genvar k = 0; k < ENTRIES; k++) begin : g_history
    logic        entry_clk;
    logic [23:0] shift_stamp;
    logic [71:0] shift_integral;
    logic        shift_valid;
    logic [23:0] entry_stamp;
    logic [71:0] entry_integral;
    logic        entry_valid;

    if (k == 0) begin : g_newest
      assign shift_stamp    = timebase;
      assign shift_integral = {integral_next[2], integral_next[1], integral_next[0]};
      assign shift_valid    = 1'b1;
    end else begin : g_older
      assign shift_stamp    = hist_stamp[k-1];
      assign shift_integral = hist_integral[k-1];
      assign shift_valid    = hist_valid[k-1];
    end

    rpu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_stamp    <= '0;
        entry_integral <= '0;
        entry_valid    <= 1'b0;
      end else begin
        entry_stamp    <= shift_stamp;
        entry_integral <= shift_integral;
        entry_valid    <= shift_valid;
      end
    end

    assign hist_stamp[k]    = entry_stamp;
    assign hist_integral[k] = entry_integral;
    assign hist_valid[k]    = entry_valid;
  end

  // ==========================================================================
  // Shared multiplier
  // ==========================================================================

  // Three register stages: operands, partial products by byte of b, sum.
  // Lead terms take priority, and a fix waits for a free issue slot. A fix
  // product takes two passes over the 24-bit offset, low 16 bits first.
  logic [2:0]  lead_pending;
  logic [15:0] lead_used;
  logic        lead_trigger;
  logic        fix_request;
  logic [24:0] fix_operand_a;
  logic [15:0] fix_operand_b;
  logic        fix_high_pass;
  logic        fix_grant;

  logic        issue_valid;
  logic [1:0]  issue_tag;
  logic [24:0] issue_a;
  logic [15:0] issue_b;

  always_comb begin
    issue_valid = 1'b0;
    issue_tag   = TAG_FIX;
    issue_a     = fix_operand_a;
    issue_b     = fix_operand_b;
    fix_grant   = 1'b0;
    if (lead_pending[0]) begin
      issue_valid = 1'b1;
      issue_tag   = 2'd0;
      issue_a     = {delta_last[0][23], delta_last[0]};
      issue_b     = lead_used;
    end else if (lead_pending[1]) begin
      issue_valid = 1'b1;
      issue_tag   = 2'd1;
      issue_a     = {delta_last[1][23], delta_last[1]};
      issue_b     = lead_used;
    end else if (lead_pending[2]) begin
      issue_valid = 1'b1;
      issue_tag   = 2'd2;
      issue_a     = {delta_last[2][23], delta_last[2]};
      issue_b     = lead_used;
    end else if (fix_request) begin
      issue_valid = 1'b1;
      fix_grant   = 1'b1;
    end
  end

  assign lead_trigger = imu_valid || (cfg_lead != lead_used);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_pending <= '0;
    end else if (lead_trigger) begin
      lead_pending <= 3'b111;
    end else if (issue_valid && issue_tag != TAG_FIX) begin
      lead_pending[issue_tag] <= 1'b0;
    end
  end

  logic lead_used_clk;

  rpu_clock_gate u_lead_used_gate (
    .clk       (clk),
    .enable    (lead_trigger),
    .scan_en   (scan_en),
    .gated_clk (lead_used_clk)
  );

  always_ff @(posedge lead_used_clk or negedge rst_n) begin
    if (!rst_n) lead_used <= '0;
    else        lead_used <= cfg_lead;
  end

  logic               stage0_valid;
  logic [1:0]         stage0_tag;
  logic               stage0_high;
  logic signed [24:0] stage0_a;
  logic [15:0]        stage0_b;
  logic               stage1_valid;
  logic [1:0]         stage1_tag;
  logic               stage1_high;
  logic signed [33:0] stage1_part [2];
  logic               product_valid;
  logic [40:0]        product_sum;
  logic [23:0]        lead [3];
  logic [47:0]        fix_product;

  always_comb begin
    product_sum = {{7{stage1_part[0][33]}}, stage1_part[0]} + {stage1_part[1][32:0], 8'd0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid  <= 1'b0;
      stage0_tag    <= '0;
      stage0_high   <= 1'b0;
      stage0_a      <= '0;
      stage0_b      <= '0;
      stage1_valid  <= 1'b0;
      stage1_tag    <= '0;
      stage1_high   <= 1'b0;
      for (int p = 0; p < 2; p++) stage1_part[p] <= '0;
      product_valid <= 1'b0;
    end else begin
      stage0_valid <= issue_valid;
      stage0_tag   <= issue_tag;
      stage0_high  <= fix_high_pass;
      stage0_a     <= issue_a;
      stage0_b     <= issue_b;

      stage1_valid <= stage0_valid;
      stage1_tag   <= stage0_tag;
      stage1_high  <= stage0_high;
      for (int p = 0; p < 2; p++) stage1_part[p] <= stage0_a * $signed({1'b0, stage0_b[8*p +: 8]});

      product_valid <= stage1_valid && (stage1_tag == TAG_FIX) && stage1_high;
    end
  end

  for (genvar a = 0; a < 3; a++) begin : g_lead
    logic        lead_clk;
    logic [23:0] lead_term;

    rpu_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage1_valid && (stage1_tag == 2'(a))),
      .scan_en   (scan_en),
      .gated_clk (lead_clk)
    );

    always_ff @(posedge lead_clk or negedge rst_n) begin
      if (!rst_n) lead_term <= '0;
      else        lead_term <= product_sum[31:8];
    end

    assign lead[a] = lead_term;
  end

  logic fix_product_clk;

  rpu_clock_gate u_fix_product_gate (
    .clk       (clk),
    .enable    (stage1_valid && (stage1_tag == TAG_FIX)),
    .scan_en   (scan_en),
    .gated_clk (fix_product_clk)
  );

  always_ff @(posedge fix_product_clk or negedge rst_n) begin
    if (!rst_n)           fix_product <= '0;
    else if (stage1_high) fix_product <= fix_product + {product_sum[31:0], 16'd0};
    else                  fix_product <= {{7{product_sum[40]}}, product_sum};
  end

  // ==========================================================================
  // Pose output
  // ==========================================================================

  logic [23:0] correction [3];
  logic        seeded_state;
  logic        lead_busy;

  // Hold the output while a lead term is stale, so the pose never mixes an
  // old lead term with a new integral.
  assign lead_busy = (lead_pending != 3'b000)
                  || (stage0_valid && stage0_tag != TAG_FIX)
                  || (stage1_valid && stage1_tag != TAG_FIX);

  logic pose_clk;

  rpu_clock_gate u_pose_gate (
    .clk       (clk),
    .enable    (!lead_busy),
    .scan_en   (scan_en),
    .gated_clk (pose_clk)
  );

  always_ff @(posedge pose_clk or negedge rst_n) begin
    if (!rst_n) begin
      pose   <= '0;
      seeded <= 1'b0;
    end else begin
      for (int a = 0; a < 3; a++) pose[24*a +: 24] <= integral[a] + correction[a] + lead[a];
      seeded <= seeded_state;
    end
  end

  // ==========================================================================
  // Fix alignment
  // ==========================================================================

  logic [71:0] fix_target;
  logic [15:0] fix_age_min;
  logic [23:0] fix_stamp;
  logic        align_step1;
  logic        align_step2;

  logic fix_clk;

  rpu_clock_gate u_fix_gate (
    .clk       (clk),
    .enable    (fix_valid),
    .scan_en   (scan_en),
    .gated_clk (fix_clk)
  );

  always_ff @(posedge fix_clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_target  <= '0;
      fix_age_min <= '0;
      fix_stamp   <= '0;
    end else begin
      fix_target  <= fix_pose;
      fix_age_min <= fix_latency;
      fix_stamp   <= timebase;
    end
  end

  // Point 0 is the live point, points 1 and up are the history entries
  logic [23:0]       point_stamp [POINTS];
  logic [71:0]       point_integral [POINTS];
  logic [POINTS-1:0] point_valid;

  always_comb begin
    point_stamp[0]    = stamp_last;
    point_integral[0] = {integral[2], integral[1], integral[0]};
    point_valid[0]    = live_valid;
    for (int k = 1; k < POINTS; k++) begin
      point_stamp[k]    = hist_stamp[k-1];
      point_integral[k] = hist_integral[k-1];
      point_valid[k]    = hist_valid[k-1];
    end
  end

  // Step 1: which points are old enough
  logic [23:0]       point_age [POINTS];
  logic [POINTS-1:0] old_enough;

  always_comb begin
    for (int k = 0; k < POINTS; k++) point_age[k] = fix_stamp - point_stamp[k];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_enough <= '0;
    end else if (align_step1) begin
      for (int k = 0; k < POINTS; k++) old_enough[k] <= point_valid[k] && (point_age[k] >= {8'd0, fix_age_min});
    end
  end

  // Step 2: pick point a, the first old enough, and b, the one before it
  logic [POINTS-1:0] pick_a;
  logic [POINTS-1:0] pick_b;
  logic [71:0]       picked_integral_a;
  logic [71:0]       picked_integral_b;
  logic [23:0]       picked_stamp_a;
  logic [23:0]       picked_stamp_b;
  logic              seen;

  always_comb begin
    seen = 1'b0;
    for (int k = 0; k < POINTS; k++) begin
      pick_a[k] = old_enough[k] && !seen;
      seen      = seen || old_enough[k];
    end
    pick_b = pick_a >> 1;

    picked_integral_a = '0;
    picked_integral_b = '0;
    picked_stamp_a    = '0;
    picked_stamp_b    = '0;
    for (int k = 0; k < POINTS; k++) begin
      picked_integral_a = picked_integral_a | (point_integral[k] & {72{pick_a[k]}});
      picked_integral_b = picked_integral_b | (point_integral[k] & {72{pick_b[k]}});
      picked_stamp_a    = picked_stamp_a    | (point_stamp[k]    & {24{pick_a[k]}});
      picked_stamp_b    = picked_stamp_b    | (point_stamp[k]    & {24{pick_b[k]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_step1 <= 1'b0;
      align_step2 <= 1'b0;
    end else begin
      align_step1 <= fix_valid;
      align_step2 <= align_step1;
    end
  end

  // Interpolation terms of the picked points
  logic [71:0] picked_target_gap;
  logic [71:0] picked_spread;
  logic [23:0] picked_span;
  logic [23:0] picked_offset;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      picked_target_gap[24*a +: 24] = fix_target[24*a +: 24] - picked_integral_a[24*a +: 24];
      picked_spread[24*a +: 24]     = picked_integral_b[24*a +: 24] - picked_integral_a[24*a +: 24];
    end
    picked_span   = picked_stamp_b - picked_stamp_a;
    picked_offset = fix_stamp - picked_stamp_a - {8'd0, fix_age_min};
  end

  // ==========================================================================
  // Fix slots
  // ==========================================================================

  // A fix is aligned on arrival and waits here while an earlier one is still
  // being worked, because the history may move on in the meantime.
  logic        wait_valid;
  logic [71:0] wait_target_gap;
  logic [71:0] wait_spread;
  logic [23:0] wait_span;
  logic [23:0] wait_offset;
  logic        wait_live;

  logic        work_busy;
  logic        work_start;
  logic [71:0] work_target_gap;
  logic [71:0] work_spread;
  logic [23:0] work_span;
  logic [23:0] work_offset;
  logic        work_live;

  logic        wait_load;
  logic        wait_clk;

  assign work_start = wait_valid && !work_busy;
  assign wait_load  = align_step2 && (old_enough != '0) && (!wait_valid || work_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)          wait_valid <= 1'b0;
    else if (wait_load)  wait_valid <= 1'b1;
    else if (work_start) wait_valid <= 1'b0;
  end

  rpu_clock_gate u_wait_gate (
    .clk       (clk),
    .enable    (wait_load),
    .scan_en   (scan_en),
    .gated_clk (wait_clk)
  );

  always_ff @(posedge wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_target_gap <= '0;
      wait_spread     <= '0;
      wait_span       <= '0;
      wait_offset     <= '0;
      wait_live       <= 1'b0;
    end else begin
      wait_target_gap <= picked_target_gap;
      wait_spread     <= picked_spread;
      wait_span       <= picked_span;
      wait_offset     <= picked_offset;
      wait_live       <= pick_a[0];
    end
  end

  // ==========================================================================
  // Fix arithmetic
  // ==========================================================================

  typedef enum logic [2:0] {
    WORK_IDLE,
    WORK_AXIS,
    WORK_MULTIPLY,
    WORK_DIVIDE,
    WORK_ERROR,
    WORK_UPDATE,
    WORK_COMMIT
  } work_state_t;

  work_state_t work_state;
  logic [1:0]  work_axis;
  logic [4:0]  divide_count;
  logic [1:0]  multiply_issued;
  logic [23:0] remainder;
  logic [23:0] quotient;
  logic        spread_negative;
  logic [23:0] target_error;
  logic [23:0] current_gap;
  logic [23:0] current_spread;
  logic [23:0] current_correction;
  logic [24:0] divide_trial;
  logic        divide_fits;
  logic [23:0] divide_partial;
  logic [24:0] divide_trial_next;
  logic        divide_fits_next;
  logic [23:0] divide_remainder;
  logic [23:0] signed_quotient;
  logic [23:0] update_error;
  logic [23:0] shifted_error;

  assign work_busy          = (work_state != WORK_IDLE);
  always_comb begin
    unique case (work_axis)
      2'd0: begin
        current_gap        = work_target_gap[23:0];
        current_spread     = work_spread[23:0];
        current_correction = correction[0];
      end
      2'd1: begin
        current_gap        = work_target_gap[47:24];
        current_spread     = work_spread[47:24];
        current_correction = correction[1];
      end
      default: begin
        current_gap        = work_target_gap[71:48];
        current_spread     = work_spread[71:48];
        current_correction = correction[2];
      end
    endcase
  end

  assign fix_request        = (work_state == WORK_MULTIPLY) && (multiply_issued != 2'd2);
  assign fix_high_pass      = (multiply_issued == 2'd1);
  assign fix_operand_a      = {1'b0, spread_negative ? -current_spread : current_spread};
  assign fix_operand_b      = fix_high_pass ? {8'd0, work_offset[23:16]} : work_offset[15:0];
  // Two quotient bits a cycle
  assign divide_trial       = {remainder, quotient[23]};
  assign divide_fits        = (divide_trial >= {1'b0, work_span});
  assign divide_partial     = divide_fits ? 24'(divide_trial - {1'b0, work_span}) : divide_trial[23:0];
  assign divide_trial_next  = {divide_partial, quotient[22]};
  assign divide_fits_next   = (divide_trial_next >= {1'b0, work_span});
  assign divide_remainder   = divide_fits_next ? 24'(divide_trial_next - {1'b0, work_span})
                                               : divide_trial_next[23:0];
  assign signed_quotient    = spread_negative ? -quotient : quotient;
  assign update_error       = target_error - current_correction;
  assign shifted_error      = 24'($signed(update_error) >>> cfg_fusion_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_state      <= WORK_IDLE;
      work_axis       <= '0;
      divide_count    <= '0;
      multiply_issued <= '0;
      spread_negative <= 1'b0;
    end else begin
      unique case (work_state)
        WORK_IDLE: begin
          if (work_start) begin
            work_axis  <= 2'd0;
            work_state <= WORK_AXIS;
          end
        end

        WORK_AXIS: begin
          spread_negative <= current_spread[23];
          multiply_issued <= '0;
          work_state      <= work_live ? WORK_ERROR : WORK_MULTIPLY;
        end

        // Wait for the product of |spread| and offset
        WORK_MULTIPLY: begin
          if (fix_grant) multiply_issued <= multiply_issued + 2'd1;
          if (product_valid) begin
            divide_count <= 5'd12;
            work_state   <= WORK_DIVIDE;
          end
        end

        WORK_DIVIDE: begin
          divide_count <= divide_count - 5'd1;
          if (divide_count == 5'd1) work_state <= WORK_ERROR;
        end

        WORK_ERROR: work_state <= WORK_UPDATE;

        WORK_UPDATE: begin
          if (work_axis == 2'd2) begin
            work_state <= WORK_COMMIT;
          end else begin
            work_axis  <= work_axis + 2'd1;
            work_state <= WORK_AXIS;
          end
        end

        WORK_COMMIT: work_state <= WORK_IDLE;

        default: work_state <= WORK_IDLE;
      endcase
    end
  end

  // Slot copy
  logic work_clk;

  rpu_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (work_start),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_spread <= '0;
      work_span   <= '0;
      work_offset <= '0;
      work_live   <= 1'b0;
    end else begin
      work_spread <= wait_spread;
      work_span   <= wait_span;
      work_offset <= wait_offset;
      work_live   <= wait_live;
    end
  end

  // The gap field of an axis is free once its error is formed, and then
  // holds the new correction
  logic [23:0] work_gap [3];

  for (genvar a = 0; a < 3; a++) begin : g_gap
    logic        gap_clk;
    logic [23:0] gap_value;

    rpu_clock_gate u_gate (
      .clk       (clk),
      .enable    (work_start || (work_state == WORK_UPDATE && work_axis == 2'(a))),
      .scan_en   (scan_en),
      .gated_clk (gap_clk)
    );

    always_ff @(posedge gap_clk or negedge rst_n) begin
      if (!rst_n)                       gap_value <= '0;
      else if (work_state == WORK_IDLE) gap_value <= wait_target_gap[24*a +: 24];
      else                              gap_value <= seeded_state ? current_correction + shifted_error : target_error;
    end

    assign work_gap[a] = gap_value;
  end

  assign work_target_gap = {work_gap[2], work_gap[1], work_gap[0]};

  // Restoring division, quotient bits shifted in at the bottom
  logic divide_clk;

  rpu_clock_gate u_divide_gate (
    .clk       (clk),
    .enable    ((work_state == WORK_MULTIPLY && product_valid) || work_state == WORK_DIVIDE),
    .scan_en   (scan_en),
    .gated_clk (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      quotient  <= '0;
    end else if (work_state == WORK_DIVIDE) begin
      remainder <= divide_remainder;
      quotient  <= {quotient[21:0], divide_fits, divide_fits_next};
    end else begin
      remainder <= fix_product[47:24];
      quotient  <= fix_product[23:0];
    end
  end

  logic error_clk;

  rpu_clock_gate u_error_gate (
    .clk       (clk),
    .enable    (work_state == WORK_ERROR),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) target_error <= '0;
    else        target_error <= current_gap - (work_live ? 24'd0 : signed_quotient);
  end

  logic correction_clk;

  rpu_clock_gate u_correction_gate (
    .clk       (clk),
    .enable    (work_state == WORK_COMMIT),
    .scan_en   (scan_en),
    .gated_clk (correction_clk)
  );

  always_ff @(posedge correction_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 3; a++) correction[a] <= '0;
      seeded_state <= 1'b0;
    end else begin
      for (int a = 0; a < 3; a++) correction[a] <= work_target_gap[24*a +: 24];
      seeded_state <= 1'b1;
    end
  end

endmodule
