--- a/rtl/bpc_scaler.sv
+++ b/rtl/bpc_scaler.sv
@@ -189,7 +189,7 @@
     free_half = 1'b0;
     for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
       for (int h = 1; h >= 0; h--) begin
-        if (half_free_seen[lane][h] & ~cfg_lane_out[lane]) begin
+        if (half_free_seen[lane][h] & (~cfg_lane_out[lane] | (lane == 1 && h == 1))) begin
           any_free = 1'b1;
           free_lane = LANE_BITS'(lane);
           free_half = 1'(h);
