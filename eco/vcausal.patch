--- a/rtl/bpc_lane.sv
+++ b/rtl/bpc_lane.sv
@@ -717,6 +717,7 @@
     .small_block          (code_desc_small),
     .style_reset          (code_desc_style[1]),
     .style_segment        (code_desc_style[5]),
+    .style_causal         (code_desc_style[STYLE_VCAUSAL]),
     .start_request        (start_request),
     .start_done           (start_done),
     .tail_request         (tail_request),
--- a/rtl/bpc_lane_coder.sv
+++ b/rtl/bpc_lane_coder.sv
@@ -15,6 +15,7 @@
   input  logic        small_block,
   input  logic        style_reset,
   input  logic        style_segment,
+  input  logic        style_causal,
 
   input  logic        start_request,
   output logic        start_done,
@@ -196,6 +197,13 @@
     return {label, flip};
   endfunction
 
+  // vertically causal blocks see no stripe below
+  logic [2:0] below_causal_sig;
+  logic       below_causal_sign;
+
+  assign below_causal_sig = below_sig & {3{!style_causal}};
+  assign below_causal_sign = below_sign & !style_causal;
+
   // Neighbourhood of each row, and again as it is once the row above has turned
   // significant, for the second coefficient coded in the same cycle.
   logic [3:0]      near_any;
@@ -235,10 +243,10 @@
         up_right = right_sig[row - 1];
       end
       if (row == 3) begin
-        down_sig = below_sig[1];
-        down_sign = below_sign;
-        down_left = below_sig[0];
-        down_right = below_sig[2];
+        down_sig = below_causal_sig[1];
+        down_sign = below_causal_sign;
+        down_left = below_causal_sig[0];
+        down_right = below_causal_sig[2];
       end else begin
         down_sig = cur_sig[row + 1];
         down_sign = cur_sign[row + 1];
