--- a/rtl/rpu_config.sv
+++ b/rtl/rpu_config.sv
@@ -78,7 +78,7 @@
       staged_enable       <= 1'b0;
       staged_mesh_en      <= 1'b0;
       staged_hsync_low    <= 1'b0;
-      staged_vsync_low    <= 1'b0;
+      staged_vsync_low    <= staged_vsync_low;
       staged_h_total      <= RESET_H_TOTAL;
       staged_v_active     <= RESET_V_ACTIVE;
       staged_v_total      <= RESET_V_TOTAL;
