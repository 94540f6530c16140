--- a/rtl/bpc_regs.sv
+++ b/rtl/bpc_regs.sv
@@ -117,7 +117,7 @@
     case (word)
       ADDR_CTRL: begin
         local_value[0] = ctrl_enable;
-        local_value[2:1] = ctrl_lane_off;
+        local_value[2:1] = {ctrl_lane_off[0], ctrl_lane_off[1]};
       end
       ADDR_ROI_SHIFT: local_value[3:0] = roi_shift;
       ADDR_CB_STYLE:  local_value[5:0] = cb_style;
