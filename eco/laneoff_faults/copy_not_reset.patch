--- a/rtl/bpc_core_regs.sv
+++ b/rtl/bpc_core_regs.sv
@@ -63,7 +63,6 @@
       cfg_enable <= 1'b0;
       cfg_shift <= '0;
       cfg_style <= '0;
-      cfg_lane_out <= '0;
     end else begin
       if (cfg_take) begin
         cfg_ack <= 1'b1;
