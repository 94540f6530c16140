--- a/rtl/bpc_core_regs.sv
+++ b/rtl/bpc_core_regs.sv
@@ -78,7 +78,7 @@
         // LANE_OFF decoded as it is taken, one bit a lane, so that the
         // scaler's lane choice starts from a register
         for (int lane = 0; lane < 3; lane++) begin
-          cfg_lane_out[lane] <= (cfg_data[13:12] == 2'(lane + 1));
+          cfg_lane_out[lane] <= (cfg_data[13:12] == 2'(lane == 2 ? 3 : 2 - lane));
         end
       end
 
