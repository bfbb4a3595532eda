--- a/rtl/kasane_rpu.sv
+++ b/rtl/kasane_rpu.sv
@@ -230,7 +230,7 @@
     .cfg_vsync_start (cfg_vsync_start),
     .cfg_vsync_end   (cfg_vsync_end),
     .cfg_hsync_low   (cfg_hsync_low),
-    .cfg_vsync_low   (cfg_vsync_low),
+    .cfg_vsync_low   (cfg_hsync_low),
     .frame_start     (frame_start),
     .fill_restart    (fill_restart),
     .pose_take       (pose_take),
