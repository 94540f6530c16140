--- a/rtl/bpc_regs.sv
+++ b/rtl/bpc_regs.sv
@@ -252,7 +252,7 @@
   // and bits 13:12 carry LANE_OFF.
   always_ff @(posedge pclk) begin
     if (cfg_start) begin
-      cfg_data <= {ctrl_lane_off, core_down, cb_style, roi_shift, ctrl_enable};
+      cfg_data <= {2'b00, core_down, cb_style, roi_shift, ctrl_enable};
     end
   end
 
