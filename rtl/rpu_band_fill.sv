// ============================================================================
// rpu_band_fill.sv  Frame stream intake, header and row writes
// ============================================================================

module rpu_band_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [63:0]  fs_tdata,
  input  logic         fs_tvalid,
  input  logic         fs_tlast,
  input  logic         fs_tuser,
  output logic         fs_tready,

  input  logic         fill_restart,
  input  logic         win_preload,
  input  logic         win_line,
  input  logic [10:0]  cfg_v_active,

  output logic [71:0]  render_pose,

  // Bank index is {layer, row parity, word parity}
  output logic [7:0]   wr_en,
  output logic [8:0]   wr_addr,
  output logic [63:0]  wr_data,

  // Slot index is layer * 24 + slot, tag is row div 24
  output logic [47:0]  slot_valid,
  output logic [287:0] slot_tag
);

  typedef enum logic [2:0] {
    WAIT_HEADER,
    HEADER,
    PRELOAD,
    LINE_FILL,
    DRAIN
  } fill_state_t;

  fill_state_t state;
  logic [10:0] row;
  logic [4:0]  slot;
  logic [5:0]  row_group;
  logic        layer;
  logic [6:0]  beat;
  logic        pair_done;
  logic        preload_seen;
  logic        line_seen;
  logic        rows_due;

  // ==========================================================================
  // Ready and window checks
  // ==========================================================================

  logic       preload_phase;
  logic       line_open;
  logic       take;
  logic       row_beat;
  logic       last_beat;
  logic       beat_error;
  logic       preload_closed;
  logic       line_closed;
  logic [5:0] slot_index;
  logic [8:0] row_addr;

  assign preload_phase = (state == WAIT_HEADER) | (state == HEADER) | (state == PRELOAD);

  // The pair flag of the previous window is ignored in a window's first cycle
  assign line_open = win_line & rows_due & (~pair_done | ~line_seen);

  // Drain keeps to the windows so that the reader stays in step with the frame
  assign fs_tready = ((state == DRAIN) & (win_preload | win_line))
                   | (preload_phase & win_preload)
                   | ((state == LINE_FILL) & line_open);

  assign take       = fs_tvalid & fs_tready;
  assign row_beat   = take & ((state == PRELOAD) | (state == LINE_FILL));
  assign last_beat  = (beat == 7'd79);
  assign beat_error = fs_tuser | (fs_tlast != last_beat);

  assign preload_closed = preload_seen & ~win_preload & preload_phase;
  assign line_closed    = line_seen & ~win_line & (state == LINE_FILL) & ~pair_done & rows_due;

  assign slot_index = layer ? 6'(slot) + 6'd24 : 6'(slot);
  assign row_addr   = {slot[4:1], 5'b0} + {2'b0, slot[4:1], 3'b0} + {3'b0, beat[6:1]};

  // ==========================================================================
  // Fill state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= WAIT_HEADER;
      row          <= '0;
      slot         <= '0;
      row_group    <= '0;
      layer        <= 1'b0;
      beat         <= '0;
      pair_done    <= 1'b0;
      preload_seen <= 1'b0;
      line_seen    <= 1'b0;
      rows_due     <= 1'b0;
      slot_valid   <= '0;
      slot_tag     <= '0;
      wr_en        <= '0;
      wr_addr      <= '0;
    end else begin
      preload_seen <= win_preload;
      line_seen    <= win_line;
      wr_en        <= '0;

      // Registered to keep the compare off the port paths. It lags the row
      // count by a cycle, while the pair flag already holds ready low.
      rows_due <= row < cfg_v_active;

      if (fill_restart) begin
        state      <= WAIT_HEADER;
        row        <= '0;
        slot       <= '0;
        row_group  <= '0;
        layer      <= 1'b0;
        beat       <= '0;
        pair_done  <= 1'b0;
        slot_valid <= '0;
      end else if (preload_closed | line_closed) begin
        state <= DRAIN;
      end else begin
        if ((state == LINE_FILL) & win_line & ~line_seen) pair_done <= 1'b0;

        if (take & (state == WAIT_HEADER) & fs_tuser) begin
          state <= fs_tlast ? DRAIN : HEADER;
        end

        if (take & (state == HEADER)) begin
          state <= (fs_tlast & ~fs_tuser) ? PRELOAD : DRAIN;
        end

        if (row_beat) begin
          if (beat == 7'd0) begin
            for (int s = 0; s < 48; s++) begin
              if (s == slot_index) begin
                slot_valid[s]      <= 1'b0;
                slot_tag[6*s +: 6] <= row_group;
              end
            end
          end

          if (beat_error) begin
            state <= DRAIN;
          end else begin
            wr_en[{layer, slot[0], beat[0]}] <= 1'b1;
            wr_addr                          <= row_addr;
            if (last_beat) begin
              slot_valid[slot_index] <= 1'b1;
              beat                   <= '0;
              layer                  <= ~layer;
              if (layer) begin
                row <= row + 11'd1;
                if (slot == 5'd23) begin
                  slot      <= '0;
                  row_group <= row_group + 6'd1;
                end else begin
                  slot      <= slot + 5'd1;
                end
                if (state == LINE_FILL) pair_done <= 1'b1;
                if ((state == PRELOAD) & (row == 11'd12)) begin
                  state     <= LINE_FILL;
                  pair_done <= 1'b1;
                end
              end
            end else begin
              beat <= beat + 7'd1;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Beat data and render pose
  // ==========================================================================

  logic        data_clk;
  logic        pin_data_clk;
  logic [63:0] beat_data;
  logic        header_clk;
  logic        pose_clk;
  logic        header_first;
  logic        header_second;
  logic [47:0] header_angles;

  assign header_first  = take & ~fill_restart & (state == WAIT_HEADER) & fs_tuser & ~fs_tlast;
  assign header_second = take & ~fill_restart & (state == HEADER) & fs_tlast & ~fs_tuser;

  rpu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (row_beat),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  rpu_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header_first),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  rpu_clock_gate u_pose_gate (
    .clk       (clk),
    .enable    (header_second),
    .scan_en   (scan_en),
    .gated_clk (pose_clk)
  );

  rpu_clock_gate u_pin_data_gate (
    .clk       (clk),
    .enable    (|wr_en),
    .scan_en   (scan_en),
    .gated_clk (pin_data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) beat_data <= '0;
    else        beat_data <= fs_tdata;
  end

  // One register feeds the data pins of all eight macros, in step with the
  // address and enable registers of the bank that is written
  always_ff @(posedge pin_data_clk or negedge rst_n) begin
    if (!rst_n) wr_data <= '0;
    else        wr_data <= beat_data;
  end

  // Pitch above yaw
  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) header_angles <= '0;
    else        header_angles <= {fs_tdata[55:32], fs_tdata[23:0]};
  end

  always_ff @(posedge pose_clk or negedge rst_n) begin
    if (!rst_n) render_pose <= '0;
    else        render_pose <= {fs_tdata[23:0], header_angles};
  end

endmodule
