--- a/rtl/rpu_config.sv
+++ b/rtl/rpu_config.sv
@@ -222,7 +222,7 @@
     if (!rst_n) begin
       cfg_enable       <= 1'b0;
       cfg_mesh_en      <= 1'b0;
-      cfg_hsync_low    <= 1'b0;
+      cfg_hsync_low    <= cfg_hsync_low;
       cfg_vsync_low    <= 1'b0;
       cfg_h_total      <= RESET_H_TOTAL;
       cfg_v_active     <= RESET_V_ACTIVE;
