--- a/rtl/rpu_config.sv
+++ b/rtl/rpu_config.sv
@@ -237,7 +237,7 @@
     end else begin
       cfg_enable       <= staged_enable;
       cfg_mesh_en      <= staged_mesh_en;
-      cfg_hsync_low    <= staged_hsync_low;
+      cfg_hsync_low    <= 1'b0;
       cfg_vsync_low    <= staged_vsync_low;
       cfg_h_total      <= staged_h_total;
       cfg_v_active     <= staged_v_active;
