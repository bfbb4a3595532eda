--- a/rtl/rpu_config.sv
+++ b/rtl/rpu_config.sv
@@ -223,7 +223,7 @@
       cfg_enable       <= 1'b0;
       cfg_mesh_en      <= 1'b0;
       cfg_hsync_low    <= 1'b0;
-      cfg_vsync_low    <= 1'b0;
+      cfg_vsync_low    <= cfg_vsync_low;
       cfg_h_total      <= RESET_H_TOTAL;
       cfg_v_active     <= RESET_V_ACTIVE;
       cfg_v_total      <= RESET_V_TOTAL;
