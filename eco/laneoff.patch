--- a/rtl/bpc_core_regs.sv
+++ b2/rtl/bpc_core_regs.sv
@@ -9,7 +9,7 @@
   input  logic        rst_n,
 
   input  logic        cfg_req,
-  input  logic [11:0] cfg_data,
+  input  logic [13:0] cfg_data,
   output logic        cfg_ack,
   output logic        reload_req,
   input  logic        snap_req,
@@ -21,6 +21,7 @@
   output logic        cfg_enable,
   output logic [3:0]  cfg_shift,
   output logic [5:0]  cfg_style,
+  output logic [2:0]  cfg_lane_out,
 
   input  logic        stat_saturated,
   input  logic        stat_coef_frame,
@@ -87,6 +88,7 @@
       cfg_enable <= 1'b0;
       cfg_shift <= '0;
       cfg_style <= '0;
+      cfg_lane_out <= '0;
     end else begin
       if (cfg_take) begin
         cfg_ack <= 1'b1;
@@ -98,6 +100,11 @@
         cfg_enable <= cfg_data[0];
         cfg_shift <= cfg_data[4:1];
         cfg_style <= cfg_data[10:5];
+        // LANE_OFF decoded as it is taken, one bit a lane, so that the
+        // scaler's lane choice starts from a register
+        for (int lane = 0; lane < 3; lane++) begin
+          cfg_lane_out[lane] <= (cfg_data[13:12] == 2'(lane + 1));
+        end
       end
 
       // Only a reload answer whose request rose after our reset ends the
@@ -111,6 +118,13 @@
     end
   end
 
+  // The copy clears in reset and then holds the decode of the last field taken, lane 0 for 1,
+  // lane 1 for 2 and lane 2 for 3.
+  assert property (@(posedge clk) !rst_n |-> cfg_lane_out == 3'b000)
+    else $error("core copy of LANE_OFF is %b in the core reset", cfg_lane_out);
+  assert property (@(posedge clk) disable iff (!rst_n) $past(cfg_take) |-> cfg_lane_out == 3'((4'b0001 << $past(cfg_data[13:12])) >> 1))
+    else $error("core copy of LANE_OFF is %b after taking %0d", cfg_lane_out, $past(cfg_data[13:12]));
+
   // status and counters
   logic       snap_take;
   logic [3:0] status;
--- a/rtl/bpc_regs.sv
+++ b2/rtl/bpc_regs.sv
@@ -18,7 +18,7 @@
   output logic        pslverr,
 
   output logic        cfg_req,
-  output logic [11:0] cfg_data,
+  output logic [13:0] cfg_data,
   input  logic        cfg_ack,
   input  logic        reload_req,
   output logic        snap_req,
@@ -86,17 +86,20 @@
 
   // configuration registers
   logic       ctrl_enable;
+  logic [1:0] ctrl_lane_off;
   logic [3:0] roi_shift;
   logic [5:0] cb_style;
 
   always_ff @(posedge pclk or negedge rst_n) begin
     if (!rst_n) begin
       ctrl_enable <= 1'b0;
+      ctrl_lane_off <= '0;
       roi_shift <= '0;
       cb_style <= '0;
     end else if (config_write) begin
       if (word == ADDR_CTRL) begin
         ctrl_enable <= pwdata[0];
+        ctrl_lane_off <= pwdata[2:1];
       end
       if (word == ADDR_ROI_SHIFT) begin
         roi_shift <= pwdata[3:0];
@@ -112,7 +115,10 @@
   always_comb begin
     local_value = '0;
     case (word)
-      ADDR_CTRL:      local_value[0] = ctrl_enable;
+      ADDR_CTRL: begin
+        local_value[0] = ctrl_enable;
+        local_value[2:1] = ctrl_lane_off;
+      end
       ADDR_ROI_SHIFT: local_value[3:0] = roi_shift;
       ADDR_CB_STYLE:  local_value[5:0] = cb_style;
       default:        local_value = '0;
@@ -242,10 +248,11 @@
 
   // Held without reset, so that our own reset cannot change the word while
   // the core samples it. The reset values are loaded after release, one cycle
-  // before the request rises. Bit 11 marks a word sent in answer to a reload.
+  // before the request rises. Bit 11 marks a word sent in answer to a reload,
+  // and bits 13:12 carry LANE_OFF.
   always_ff @(posedge pclk) begin
     if (cfg_start) begin
-      cfg_data <= {core_down, cb_style, roi_shift, ctrl_enable};
+      cfg_data <= {ctrl_lane_off, core_down, cb_style, roi_shift, ctrl_enable};
     end
   end
 
--- a/rtl/bpc_scaler.sv
+++ b2/rtl/bpc_scaler.sv
@@ -21,6 +21,7 @@
   input  logic                          cfg_enable,
   input  logic [3:0]                    cfg_shift,
   input  logic [5:0]                    cfg_style,
+  input  logic [NUM_LANES-1:0]          cfg_lane_out,
 
   input  logic [1:0][7:0]               mask_lines_done,
   output logic                          mask_rd_valid,
@@ -178,13 +179,17 @@
   assign tile_clear = (tile_blocks != 5'd0) | (done_count[tile_seq] == 5'(BLOCKS_PER_TILE));
   assign mask_present = (mask_lines_done[tile_seq] >= lines_needed);
 
+  // LANE_OFF acts on the registered free flags, never on their input.
+  // half_free_seen is refreshed only while the scaler's clock runs, and the
+  // core copy sits on the ungated clock, so an idle scaler still sees a
+  // change before its next admission.
   always_comb begin
     any_free = 1'b0;
     free_lane = '0;
     free_half = 1'b0;
     for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
       for (int h = 1; h >= 0; h--) begin
-        if (half_free_seen[lane][h]) begin
+        if (half_free_seen[lane][h] & ~cfg_lane_out[lane]) begin
           any_free = 1'b1;
           free_lane = LANE_BITS'(lane);
           free_half = 1'(h);
@@ -195,6 +200,10 @@
 
   assign admit = (state == S_IDLE) & head_valid & ~head_reserved & tile_clear & mask_present & any_free;
 
+  // no admission to the lane that is out, by the core copy of the same cycle
+  assert property (@(posedge clk) disable iff (!rst_n) admit |-> !cfg_lane_out[free_lane])
+    else $error("block %0d admitted to lane %0d while it is out of service", head.block, free_lane);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       half_free_seen <= '0;
--- a/rtl/mortirolo_bpc.sv
+++ b2/rtl/mortirolo_bpc.sv
@@ -65,6 +65,7 @@
   logic       cfg_enable;
   logic [3:0] cfg_shift;
   logic [5:0] cfg_style;
+  logic [2:0] cfg_lane_out;
   logic       stat_saturated;
   logic       stat_coef_frame;
   logic       stat_mask_frame;
@@ -74,7 +75,7 @@
   logic       core_busy;
 
   logic       cfg_req;
-  logic [11:0] cfg_data;
+  logic [13:0] cfg_data;
   logic       cfg_ack;
   logic       reload_req;
   logic       snap_req;
@@ -118,6 +119,7 @@
     .cfg_enable      (cfg_enable),
     .cfg_shift       (cfg_shift),
     .cfg_style       (cfg_style),
+    .cfg_lane_out    (cfg_lane_out),
     .stat_saturated  (stat_saturated),
     .stat_coef_frame (stat_coef_frame),
     .stat_mask_frame (stat_mask_frame),
@@ -197,6 +199,7 @@
     .cfg_enable         (cfg_enable),
     .cfg_shift          (cfg_shift),
     .cfg_style          (cfg_style),
+    .cfg_lane_out       (cfg_lane_out),
     .mask_lines_done    (mask_lines_done),
     .mask_rd_valid      (mask_rd_valid),
     .mask_rd_ready      (mask_rd_ready),
