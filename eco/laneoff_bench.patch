--- a/tb/mortirolo_bpc_tb.sv
+++ b/tb/mortirolo_bpc_tb.sv
@@ -222,6 +222,7 @@
   logic [31:0] config_random;
 
 `include "respin_bench.svh"
+`include "laneoff_bench.svh"
 
   // run end
   function automatic void end_run(bit pass);
@@ -546,6 +547,7 @@
       if (present[s] && s / BLOCKS_PER_TILE >= start_tile)
         words_expected += 1 + code_count[s] + length_count[s];
     end
+    lane_clear_blocks();
   endfunction
 
   function automatic int tile_of_bit(logic tile_bit);
@@ -632,6 +634,7 @@
       if (tile_open_blocks[tile] == 0)
         tile_done[tile] = 1'b1;
     end
+    lane_word(slot, got[38:37] == 2'd0);
   endfunction
 
   function automatic bit all_tiles_done();
@@ -683,6 +686,7 @@
       report_error($sformatf("tile %0d started while tile %0d still has %0d blocks to send, so the tile bit is ambiguous",
                              tile, tile - 2, tile_open_blocks[tile - 2]));
     coef_position = position + 1;
+    lane_beat(position);
     last_progress = cycle;
   endfunction
 
@@ -1115,7 +1119,8 @@
         report_error($sformatf("read of %03h in core reset: pslverr %b data %08h after %0d wait states",
                                address, error, data, wait_states));
     end
-    apb_transfer(1'b1, ADDR_CTRL, 32'h1, data, error, wait_states);
+    lane_reset_read("in the core reset");
+    apb_transfer(1'b1, ADDR_CTRL, lane_ctrl_kept(), data, error, wait_states);
     if (error)
       report_error("CTRL write in core reset ended with PSLVERR");
     apb_transfer(1'b0, ADDR_ROI_SHIFT, 32'h0, data, error, wait_states);
@@ -1142,6 +1147,7 @@
       apb_transfer(1'b0, ADDR_TILE_COUNT, 32'h0, data, error, wait_states);
     if (error || data !== 32'h0)
       report_error($sformatf("TILE_COUNT after the core reset: pslverr %b data %08h", error, data));
+    lane_reset_read("after the core reset");
     apb_release();
   endtask
 
@@ -1157,8 +1163,7 @@
     apb_acquire();
     @(negedge pclk);
     presetn = 1'b0;
-    repeat (6)
-      @(negedge pclk);
+    lane_hold_apb_reset();
     presetn = 1'b1;
     apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, error, wait_states, 1'b1);
     if (error)
@@ -1396,6 +1401,7 @@
     last_progress = cycle;
 
     start_epoch(0);
+    lane_start();
     if (run_resets) begin
       core_reset_in_traffic();
       apb_reset_in_traffic();
@@ -1408,12 +1414,16 @@
     final_checks();
     if (run_config)
       register_checks();
+    if (lane_mode == "registers")
+      lane_registers();
     if (want_figures)
       print_figures();
 
     // a respin case after the base test, in the same run
     if (!finished && $value$plusargs("respin=%s", respin_case))
       run_respin_case(respin_case);
+    if (!finished)
+      lane_after_run();
     if (errors == 0)
       end_run(1'b1);
     else
