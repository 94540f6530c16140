--- a/rtl/bpc_scaler.sv
+++ b/rtl/bpc_scaler.sv
@@ -189,7 +189,7 @@
     free_half = 1'b0;
     for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
       for (int h = 1; h >= 0; h--) begin
-        if (half_free_seen[lane][h] & ~cfg_lane_out[lane]) begin
+        if (half_free_seen[lane][h]) begin
           any_free = 1'b1;
           free_lane = LANE_BITS'(lane);
           free_half = 1'(h);
@@ -208,7 +208,9 @@
     if (!rst_n) begin
       half_free_seen <= '0;
     end else begin
-      half_free_seen <= lane_half_free;
+      for (int lane = 0; lane < NUM_LANES; lane++) begin
+        half_free_seen[lane] <= lane_half_free[lane] & {2{~cfg_lane_out[lane]}};
+      end
     end
   end
 
