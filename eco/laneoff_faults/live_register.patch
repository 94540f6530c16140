--- a/rtl/bpc_regs.sv
+++ b/rtl/bpc_regs.sv
@@ -24,7 +24,8 @@
   output logic        snap_req,
   output logic [3:0]  snap_clear,
   input  logic        snap_ack,
-  input  logic [36:0] snap_data
+  input  logic [36:0] snap_data,
+  output logic [1:0]  lane_off_live
 );
 
   localparam logic [9:0] ADDR_CTRL        = 10'h000;
@@ -110,6 +111,8 @@
     end
   end
 
+  assign lane_off_live = ctrl_lane_off;
+
   logic [31:0] local_value;
 
   always_comb begin
--- a/rtl/mortirolo_bpc.sv
+++ b/rtl/mortirolo_bpc.sv
@@ -66,6 +66,10 @@
   logic [3:0] cfg_shift;
   logic [5:0] cfg_style;
   logic [2:0] cfg_lane_out;
+  logic [1:0] lane_off_live;
+  logic [2:0] lane_out_live;
+
+  assign lane_out_live = {lane_off_live == 2'd3, lane_off_live == 2'd2, lane_off_live == 2'd1};
   logic       stat_saturated;
   logic       stat_coef_frame;
   logic       stat_mask_frame;
@@ -101,7 +105,8 @@
     .snap_req    (snap_req),
     .snap_clear  (snap_clear),
     .snap_ack    (snap_ack),
-    .snap_data   (snap_data)
+    .snap_data   (snap_data),
+    .lane_off_live (lane_off_live)
   );
 
   bpc_core_regs u_core_regs (
@@ -199,7 +204,7 @@
     .cfg_enable         (cfg_enable),
     .cfg_shift          (cfg_shift),
     .cfg_style          (cfg_style),
-    .cfg_lane_out       (cfg_lane_out),
+    .cfg_lane_out       (lane_out_live),
     .mask_lines_done    (mask_lines_done),
     .mask_rd_valid      (mask_rd_valid),
     .mask_rd_ready      (mask_rd_ready),
