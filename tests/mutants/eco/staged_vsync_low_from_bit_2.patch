--- a/rtl/rpu_config.sv
+++ b/rtl/rpu_config.sv
@@ -89,7 +89,7 @@
           staged_enable    <= cfg_wr_data[0];
           staged_mesh_en   <= cfg_wr_data[1];
           staged_hsync_low <= cfg_wr_data[2];
-          staged_vsync_low <= cfg_wr_data[3];
+          staged_vsync_low <= cfg_wr_data[2];
         end
         ADDR_H_TOTAL:  staged_h_total      <= cfg_wr_data[11:0];
         ADDR_V_ACTIVE: staged_v_active     <= cfg_wr_data[10:0];
