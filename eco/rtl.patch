--- a/rtl/kasane_rpu.sv
+++ b/rtl/kasane_rpu.sv
@@ -119,6 +119,8 @@
   logic        frame_start;
   logic        cfg_enable;
   logic        cfg_mesh_en;
+  logic        cfg_hsync_low;
+  logic        cfg_vsync_low;
   logic [11:0] cfg_h_total;
   logic [10:0] cfg_v_active;
   logic [11:0] cfg_v_total;
@@ -140,6 +142,8 @@
     .frame_start      (frame_start),
     .cfg_enable       (cfg_enable),
     .cfg_mesh_en      (cfg_mesh_en),
+    .cfg_hsync_low    (cfg_hsync_low),
+    .cfg_vsync_low    (cfg_vsync_low),
     .cfg_h_total      (cfg_h_total),
     .cfg_v_active     (cfg_v_active),
     .cfg_v_total      (cfg_v_total),
@@ -225,6 +229,8 @@
     .cfg_hsync_end   (cfg_hsync_end),
     .cfg_vsync_start (cfg_vsync_start),
     .cfg_vsync_end   (cfg_vsync_end),
+    .cfg_hsync_low   (cfg_hsync_low),
+    .cfg_vsync_low   (cfg_vsync_low),
     .frame_start     (frame_start),
     .fill_restart    (fill_restart),
     .pose_take       (pose_take),
--- a/rtl/rpu_config.sv
+++ b/rtl/rpu_config.sv
@@ -13,6 +13,8 @@
 
   output logic        cfg_enable,
   output logic        cfg_mesh_en,
+  output logic        cfg_hsync_low,
+  output logic        cfg_vsync_low,
   output logic [11:0] cfg_h_total,
   output logic [10:0] cfg_v_active,
   output logic [11:0] cfg_v_total,
@@ -57,6 +59,8 @@
 
   logic        staged_enable;
   logic        staged_mesh_en;
+  logic        staged_hsync_low;
+  logic        staged_vsync_low;
   logic [11:0] staged_h_total;
   logic [10:0] staged_v_active;
   logic [11:0] staged_v_total;
@@ -73,6 +77,8 @@
     if (!rst_n) begin
       staged_enable       <= 1'b0;
       staged_mesh_en      <= 1'b0;
+      staged_hsync_low    <= 1'b0;
+      staged_vsync_low    <= 1'b0;
       staged_h_total      <= RESET_H_TOTAL;
       staged_v_active     <= RESET_V_ACTIVE;
       staged_v_total      <= RESET_V_TOTAL;
@@ -80,8 +86,10 @@
     end else if (cfg_wr_valid) begin
       unique case (cfg_wr_addr)
         ADDR_CTRL: begin
-          staged_enable  <= cfg_wr_data[0];
-          staged_mesh_en <= cfg_wr_data[1];
+          staged_enable    <= cfg_wr_data[0];
+          staged_mesh_en   <= cfg_wr_data[1];
+          staged_hsync_low <= cfg_wr_data[2];
+          staged_vsync_low <= cfg_wr_data[3];
         end
         ADDR_H_TOTAL:  staged_h_total      <= cfg_wr_data[11:0];
         ADDR_V_ACTIVE: staged_v_active     <= cfg_wr_data[10:0];
@@ -214,6 +222,8 @@
     if (!rst_n) begin
       cfg_enable       <= 1'b0;
       cfg_mesh_en      <= 1'b0;
+      cfg_hsync_low    <= 1'b0;
+      cfg_vsync_low    <= 1'b0;
       cfg_h_total      <= RESET_H_TOTAL;
       cfg_v_active     <= RESET_V_ACTIVE;
       cfg_v_total      <= RESET_V_TOTAL;
@@ -227,6 +237,8 @@
     end else begin
       cfg_enable       <= staged_enable;
       cfg_mesh_en      <= staged_mesh_en;
+      cfg_hsync_low    <= staged_hsync_low;
+      cfg_vsync_low    <= staged_vsync_low;
       cfg_h_total      <= staged_h_total;
       cfg_v_active     <= staged_v_active;
       cfg_v_total      <= staged_v_total;
--- a/rtl/rpu_video_timing.sv
+++ b/rtl/rpu_video_timing.sv
@@ -14,6 +14,8 @@
   input  logic [11:0] cfg_hsync_end,
   input  logic [11:0] cfg_vsync_start,
   input  logic [11:0] cfg_vsync_end,
+  input  logic        cfg_hsync_low,
+  input  logic        cfg_vsync_low,
 
   output logic        frame_start,
   output logic        fill_restart,
@@ -121,7 +123,8 @@
   // ==========================================================================
 
   assign de_next    = cfg_enable & (h_count < H_ACTIVE) & (v_now < v_active);
-  assign hsync_next = cfg_enable & (h_count >= cfg_hsync_start) & (h_count < cfg_hsync_end);
-  assign vsync_next = cfg_enable & (v_now >= cfg_vsync_start) & (v_now < cfg_vsync_end);
+  // Polarity follows the active registers, so it changes with the interval
+  assign hsync_next = (cfg_enable & (h_count >= cfg_hsync_start) & (h_count < cfg_hsync_end)) ^ cfg_hsync_low;
+  assign vsync_next = (cfg_enable & (v_now >= cfg_vsync_start) & (v_now < cfg_vsync_end)) ^ cfg_vsync_low;
 
 endmodule
