// ============================================================================
// rpu_packet_parser.sv  Sensor-link packet framing and decode
// ============================================================================

module rpu_packet_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_clear,

  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        beat_last,
  output logic        beat_ready,

  output logic        imu_valid,
  output logic [71:0] imu_delta,
  output logic        fix_valid,
  output logic [71:0] fix_pose,
  output logic [15:0] fix_latency,
  output logic        cfg_wr_valid,
  output logic [7:0]  cfg_wr_addr,
  output logic [23:0] cfg_wr_data,
  output logic        mesh_wr_valid,
  output logic [5:0]  mesh_wr_col,
  output logic [4:0]  mesh_wr_row,
  output logic [31:0] mesh_wr_data,
  input  logic        mesh_wr_ready
);

  localparam logic [7:0] SYNC_WORD   = 8'hA5;
  localparam logic [7:0] TYPE_NOP    = 8'h00;
  localparam logic [7:0] TYPE_IMU    = 8'h01;
  localparam logic [7:0] TYPE_FIX    = 8'h02;
  localparam logic [7:0] TYPE_CONFIG = 8'h03;
  localparam logic [7:0] TYPE_MESH   = 8'h04;

  typedef enum logic [1:0] {
    DISCARD,
    HEADER,
    PAYLOAD
  } state_t;

  state_t      state;
  logic [7:0]  packet_type;
  logic [15:0] beats_left;
  logic [15:0] beat_index;
  logic [23:0] word0;
  logic [23:0] word1;
  logic [23:0] word2;
  logic [7:0]  config_addr;
  logic [15:0] latency;
  logic        mesh_on;

  // ==========================================================================
  // Header decode
  // ==========================================================================

  logic [7:0]  head_sync;
  logic [7:0]  head_type;
  logic [15:0] head_length;
  logic        head_good;

  assign head_sync   = beat_data[31:24];
  assign head_type   = beat_data[23:16];
  assign head_length = beat_data[15:0];

  always_comb begin
    unique case (head_type)
      TYPE_NOP:    head_good = 1'b1;
      TYPE_IMU:    head_good = (head_length == 16'd3);
      TYPE_FIX:    head_good = (head_length == 16'd4);
      TYPE_CONFIG: head_good = (head_length == 16'd1);
      TYPE_MESH:   head_good = (head_length >= 16'd2) && (head_length <= 16'd892);
      default:     head_good = 1'b0;
    endcase
    if (head_sync != SYNC_WORD) head_good = 1'b0;
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic take;
  logic final_beat;
  logic packet_done;

  // A mesh write still waiting for the mesh holds the next beat
  assign beat_ready  = !mesh_wr_valid || mesh_wr_ready;
  assign take        = beat_valid && beat_ready && !link_clear;
  assign final_beat  = (beats_left == 16'd1);
  assign packet_done = take && (state == PAYLOAD) && final_beat && beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= DISCARD;
      packet_type <= TYPE_NOP;
    end else if (link_clear) begin
      state       <= DISCARD;
      packet_type <= TYPE_NOP;
    end else if (take) begin
      unique case (state)
        DISCARD: begin
          if (beat_last) state <= HEADER;
        end

        HEADER: begin
          packet_type <= head_type;
          if (!head_good) state <= beat_last ? HEADER : DISCARD;
          else if (head_length == 16'd0) state <= beat_last ? HEADER : DISCARD;
          else if (beat_last) state <= HEADER;
          else state <= PAYLOAD;
        end

        PAYLOAD: begin
          if (beat_last) state <= HEADER;
          else if (final_beat) state <= DISCARD;
        end

        default: state <= DISCARD;
      endcase
    end
  end

  // Beat counters
  logic count_clk;

  rpu_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (link_clear || (take && (state == HEADER || state == PAYLOAD))),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_left <= '0;
      beat_index <= '0;
    end else if (link_clear) begin
      beats_left <= '0;
      beat_index <= '0;
    end else if (state == HEADER) begin
      beats_left <= head_length;
      beat_index <= 16'd1;
    end else begin
      beats_left <= beats_left - 16'd1;
      beat_index <= beat_index + 16'd1;
    end
  end

  // ==========================================================================
  // Payload words
  // ==========================================================================

  logic payload_take;

  assign payload_take = take && (state == PAYLOAD);

  logic word0_clk;
  logic word1_clk;
  logic word2_clk;
  logic latency_clk;

  rpu_clock_gate u_word0_gate (
    .clk       (clk),
    .enable    (payload_take && (beat_index[2:0] == 3'd1)),
    .scan_en   (scan_en),
    .gated_clk (word0_clk)
  );

  rpu_clock_gate u_word1_gate (
    .clk       (clk),
    .enable    (payload_take && (beat_index[2:0] == 3'd2)),
    .scan_en   (scan_en),
    .gated_clk (word1_clk)
  );

  rpu_clock_gate u_word2_gate (
    .clk       (clk),
    .enable    (payload_take && (beat_index[2:0] == 3'd3)),
    .scan_en   (scan_en),
    .gated_clk (word2_clk)
  );

  rpu_clock_gate u_latency_gate (
    .clk       (clk),
    .enable    (payload_take && (beat_index[2:0] == 3'd4)),
    .scan_en   (scan_en),
    .gated_clk (latency_clk)
  );

  always_ff @(posedge word0_clk or negedge rst_n) begin
    if (!rst_n) begin
      word0       <= '0;
      config_addr <= '0;
    end else begin
      word0       <= beat_data[23:0];
      config_addr <= beat_data[31:24];
    end
  end

  always_ff @(posedge word1_clk or negedge rst_n) begin
    if (!rst_n) word1 <= '0;
    else        word1 <= beat_data[23:0];
  end

  always_ff @(posedge word2_clk or negedge rst_n) begin
    if (!rst_n) word2 <= '0;
    else        word2 <= beat_data[23:0];
  end

  always_ff @(posedge latency_clk or negedge rst_n) begin
    if (!rst_n) latency <= '0;
    else        latency <= beat_data[15:0];
  end

  assign imu_delta   = {word2, word1, word0};
  assign fix_pose    = {word2, word1, word0};
  assign fix_latency = latency;
  assign cfg_wr_addr = config_addr;
  assign cfg_wr_data = word0;

  // ==========================================================================
  // Packet actions
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      imu_valid    <= 1'b0;
      fix_valid    <= 1'b0;
      cfg_wr_valid <= 1'b0;
    end else begin
      imu_valid    <= packet_done && (packet_type == TYPE_IMU);
      fix_valid    <= packet_done && (packet_type == TYPE_FIX);
      cfg_wr_valid <= packet_done && (packet_type == TYPE_CONFIG);
    end
  end

  // ==========================================================================
  // Mesh writes
  // ==========================================================================

  logic       mesh_beat;
  logic       mesh_taken;
  logic       mesh_start;
  logic [5:0] next_col;
  logic [4:0] next_row;
  logic       next_on;

  assign mesh_taken = mesh_wr_valid && mesh_wr_ready;
  assign mesh_start = payload_take && (packet_type == TYPE_MESH) && (beat_index == 16'd1);
  assign mesh_beat  = payload_take && (packet_type == TYPE_MESH) && (beat_index != 16'd1);

  // Position of the node after the one being written
  always_comb begin
    if (mesh_wr_col == 6'd32) begin
      next_col = 6'd0;
      next_row = mesh_wr_row + 5'd1;
      next_on  = (mesh_wr_row != 5'd26);
    end else begin
      next_col = mesh_wr_col + 6'd1;
      next_row = mesh_wr_row;
      next_on  = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mesh_wr_valid <= 1'b0;
      mesh_wr_col   <= '0;
      mesh_wr_row   <= '0;
      mesh_on       <= 1'b0;
    end else if (link_clear) begin
      mesh_wr_valid <= 1'b0;
      mesh_on       <= 1'b0;
    end else begin
      // Step to the next node once the current one has been taken
      if (mesh_taken) begin
        mesh_wr_valid <= 1'b0;
        mesh_wr_col   <= next_col;
        mesh_wr_row   <= next_row;
        mesh_on       <= next_on;
      end

      if (mesh_start) begin
        mesh_wr_col <= beat_data[5:0];
        mesh_wr_row <= beat_data[12:8];
        mesh_on     <= (beat_data[7:0] <= 8'd32) && (beat_data[15:8] <= 8'd26);
      end else if (mesh_beat) begin
        mesh_wr_valid <= mesh_taken ? next_on : mesh_on;
      end
    end
  end

  logic mesh_data_clk;

  rpu_clock_gate u_mesh_data_gate (
    .clk       (clk),
    .enable    (mesh_beat),
    .scan_en   (scan_en),
    .gated_clk (mesh_data_clk)
  );

  always_ff @(posedge mesh_data_clk or negedge rst_n) begin
    if (!rst_n) mesh_wr_data <= '0;
    else        mesh_wr_data <= beat_data;
  end

endmodule
