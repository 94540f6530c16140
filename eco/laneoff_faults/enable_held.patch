--- a/rtl/bpc_regs.sv
+++ b/rtl/bpc_regs.sv
@@ -98,7 +98,9 @@
       cb_style <= '0;
     end else if (config_write) begin
       if (word == ADDR_CTRL) begin
-        ctrl_enable <= pwdata[0];
+        if (pwdata[2:1] == 2'd0) begin
+          ctrl_enable <= pwdata[0];
+        end
         ctrl_lane_off <= pwdata[2:1];
       end
       if (word == ADDR_ROI_SHIFT) begin
