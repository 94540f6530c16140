--- a/rtl/bpc_core_regs.sv
+++ b/rtl/bpc_core_regs.sv
@@ -13,9 +13,9 @@
   output logic        cfg_ack,
   output logic        reload_req,
   input  logic        snap_req,
-  input  logic [2:0]  snap_clear,
+  input  logic [3:0]  snap_clear,
   output logic        snap_ack,
-  output logic [35:0] snap_data,
+  output logic [36:0] snap_data,
 
   output logic        cfg_loaded,
   output logic        cfg_enable,
@@ -25,6 +25,7 @@
   input  logic        stat_saturated,
   input  logic        stat_coef_frame,
   input  logic        stat_mask_frame,
+  input  logic        stat_underrun,
   input  logic        block_done,
   input  logic        tile_done,
   input  logic        core_busy
@@ -112,15 +113,15 @@
 
   // status and counters
   logic       snap_take;
-  logic [2:0] status;
-  logic [2:0] status_set;
-  logic [2:0] status_clear;
+  logic [3:0] status;
+  logic [3:0] status_set;
+  logic [3:0] status_clear;
   logic [15:0] tile_count;
   logic [15:0] block_count;
 
   assign snap_take = snap_req_seen & !snap_ack & snap_req_fresh;
-  assign status_set = {stat_mask_frame, stat_coef_frame, stat_saturated};
-  assign status_clear = snap_take ? snap_clear : 3'b000;
+  assign status_set = {stat_underrun, stat_mask_frame, stat_coef_frame, stat_saturated};
+  assign status_clear = snap_take ? snap_clear : 4'b0000;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -154,7 +155,7 @@
   // the word stays stable until the APB side has dropped it.
   always_ff @(posedge clk) begin
     if (snap_take) begin
-      snap_data <= {block_count, tile_count, core_busy, status};
+      snap_data <= {status[3], block_count, tile_count, core_busy, status[2:0]};
     end
   end
 
--- a/rtl/bpc_regs.sv
+++ b/rtl/bpc_regs.sv
@@ -22,9 +22,9 @@
   input  logic        cfg_ack,
   input  logic        reload_req,
   output logic        snap_req,
-  output logic [2:0]  snap_clear,
+  output logic [3:0]  snap_clear,
   input  logic        snap_ack,
-  input  logic [35:0] snap_data
+  input  logic [36:0] snap_data
 );
 
   localparam logic [9:0] ADDR_CTRL        = 10'h000;
@@ -127,6 +127,7 @@
     case (word)
       ADDR_STATUS: begin
         core_value[2:0] = snap_data[2:0];
+        core_value[3] = snap_data[36];
         core_value[8] = snap_data[3];
       end
       ADDR_TILE_COUNT:  core_value[15:0] = snap_data[19:4];
@@ -206,7 +207,7 @@
   // rises and only while the request is low.
   always_ff @(posedge pclk) begin
     if (start) begin
-      snap_clear <= (pwrite & (word == ADDR_STATUS)) ? pwdata[2:0] : 3'b000;
+      snap_clear <= (pwrite & (word == ADDR_STATUS)) ? pwdata[3:0] : 4'b0000;
     end
   end
 
--- a/rtl/bpc_scaler.sv
+++ b/rtl/bpc_scaler.sv
@@ -48,6 +48,7 @@
 
   output logic                          stat_saturated,
   output logic                          stat_frame_error,
+  output logic                          stat_underrun,
   output logic                          active
 );
 
@@ -452,6 +453,10 @@
     end
   end
 
+  // The background of a dispatched block reaches 2^s. The descriptor and the
+  // summary still hold that block's values in its dispatch cycle.
+  assign stat_underrun = (|dsp_valid) & bg_nonzero & (bg_msb >= dsp_desc.shift);
+
   // block and tile control
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/mortirolo_bpc.sv
+++ b/rtl/mortirolo_bpc.sv
@@ -68,6 +68,7 @@
   logic       stat_saturated;
   logic       stat_coef_frame;
   logic       stat_mask_frame;
+  logic       stat_underrun;
   logic       block_done;
   logic       tile_done;
   logic       core_busy;
@@ -77,9 +78,9 @@
   logic       cfg_ack;
   logic       reload_req;
   logic       snap_req;
-  logic [2:0] snap_clear;
+  logic [3:0] snap_clear;
   logic       snap_ack;
-  logic [35:0] snap_data;
+  logic [36:0] snap_data;
 
   bpc_regs u_regs (
     .pclk        (pclk),
@@ -120,6 +121,7 @@
     .stat_saturated  (stat_saturated),
     .stat_coef_frame (stat_coef_frame),
     .stat_mask_frame (stat_mask_frame),
+    .stat_underrun   (stat_underrun),
     .block_done      (block_done),
     .tile_done       (tile_done),
     .core_busy       (core_busy)
@@ -219,6 +221,7 @@
     .done_tile          (done_tile),
     .stat_saturated     (stat_saturated),
     .stat_frame_error   (stat_coef_frame),
+    .stat_underrun      (stat_underrun),
     .active             (scaler_active)
   );
 
