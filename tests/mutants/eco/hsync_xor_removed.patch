--- a/rtl/rpu_video_timing.sv
+++ b/rtl/rpu_video_timing.sv
@@ -124,7 +124,7 @@
 
   assign de_next    = cfg_enable & (h_count < H_ACTIVE) & (v_now < v_active);
   // Polarity follows the active registers, so it changes with the interval
-  assign hsync_next = (cfg_enable & (h_count >= cfg_hsync_start) & (h_count < cfg_hsync_end)) ^ cfg_hsync_low;
+  assign hsync_next = (cfg_enable & (h_count >= cfg_hsync_start) & (h_count < cfg_hsync_end));
   assign vsync_next = (cfg_enable & (v_now >= cfg_vsync_start) & (v_now < cfg_vsync_end)) ^ cfg_vsync_low;
 
 endmodule
