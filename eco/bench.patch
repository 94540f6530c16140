--- a/tb/mortirolo_bpc_tb.sv
+++ b/tb/mortirolo_bpc_tb.sv
@@ -221,6 +221,8 @@
   logic [31:0] ready_random;
   logic [31:0] config_random;
 
+`include "respin_bench.svh"
+
   // run end
   function automatic void end_run(bit pass);
     if (finished)
@@ -330,6 +332,7 @@
       tile_style[t] = meta_memory[6 + 3 * t];
       tile_config_beat[t] = meta_memory[7 + 3 * t];
     end
+    clear_causal_style();
     planes_x1000 = meta_memory[5 + 3 * num_tiles];
     decisions_x1000 = meta_memory[6 + 3 * num_tiles];
     if (meta_memory[6 + 3 * num_tiles] === '1 || meta_memory[7 + 3 * num_tiles] !== '1) begin
@@ -452,6 +455,7 @@
         if (mask_memory[t * TILE_MASK_BEATS + j][8] != (j == TILE_MASK_BEATS - 1))
           tile_mask_frame[t] = 1'b1;
     end
+    predict_underrun();
 
     // expected words, grouped by block
     foreach (present[i]) begin
@@ -1128,7 +1132,7 @@
     @(negedge pclk);
     rst_n = 1'b1;
     apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, error, wait_states, 1'b1);
-    if (error ? data !== 32'h0 : data[2:0] !== 3'b000)
+    if (error ? data !== 32'h0 : data[3:0] !== 4'b0000)
       report_error($sformatf("STATUS read at the core reset release: pslverr %b data %08h", error, data));
     note($sformatf("STATUS read at the release: pslverr %0d, data %08h after %0d wait states", error, data, wait_states));
 
@@ -1177,8 +1181,8 @@
 
   // status, counters and W1C clearing at the end of a run
   task automatic final_checks();
-    logic [2:0]  flags;
-    logic [2:0]  compare;
+    logic [3:0]  flags;
+    logic [3:0]  compare;
     logic [31:0] data;
     logic        error;
     int          wait_states;
@@ -1186,29 +1190,29 @@
 
     repeat (300)
       @(negedge clk);
-    flags = 3'b000;
-    compare = 3'b111;
+    flags = 4'b0000;
+    compare = 4'b1111;
     tiles = num_tiles - epoch_tile;
     for (int t = epoch_tile; t < num_tiles; t++) begin
-      flags |= {tile_mask_frame[t], tile_coef_frame[t], tile_saturates[t]};
+      flags |= {tile_underrun[t], tile_mask_frame[t], tile_coef_frame[t], tile_saturates[t]};
       if (tile_may_saturate[t] && !tile_saturates[t])
         compare[0] = 1'b0;
     end
     apb_acquire();
     apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, error, wait_states);
     apb_release();
-    if (error || (data[2:0] & compare) !== (flags & compare) || data[STATUS_BUSY] !== 1'b0)
-      report_error($sformatf("STATUS reads %08h (pslverr %b), expected flags %03b and BUSY 0", data, error, flags));
+    if (error || (data[3:0] & compare) !== (flags & compare) || data[STATUS_BUSY] !== 1'b0)
+      report_error($sformatf("STATUS reads %08h (pslverr %b), expected flags %04b and BUSY 0", data, error, flags));
     apb_check(ADDR_TILE_COUNT, tiles, 32'hffff);
     apb_check(ADDR_BLOCK_COUNT, tiles * BLOCKS_PER_TILE, 32'hffff);
 
     // clear one flag at a time
-    for (int b = 0; b < 3; b++) begin
+    for (int b = 0; b < 4; b++) begin
       if (data[b] !== 1'b1)
         continue;
       apb_write(ADDR_STATUS, 32'h1 << b);
       data[b] = 1'b0;
-      apb_check(ADDR_STATUS, data, 32'h7);
+      apb_check(ADDR_STATUS, data, 32'hf);
     end
     apb_check(ADDR_STATUS, 32'h0, 32'hffff_ffff);
   endtask
@@ -1253,6 +1257,7 @@
 
   // run
   task automatic run_test();
+    string respin_case;
 
     // settings
     errors = 0;
@@ -1295,6 +1300,7 @@
       "r2":        case_name = "r2_sequence";
       "idle":      case_name = "mixed";
       "random":    case_name = "random_1";
+      "respin":    case_name = "respin_causal";
       default: begin
         $display("ERROR unknown test %s", test_name);
         end_run(1'b0);
@@ -1337,6 +1343,13 @@
     scan_en = 1'b0;
     scan_in = 8'h0;
 
+    // a respin case alone
+    if (test_name == "respin") begin
+      run_respin_case(case_name);
+      end_run(errors == 0);
+      return;
+    end
+
     load_case();
     if (finished)
       return;
@@ -1397,6 +1410,10 @@
       register_checks();
     if (want_figures)
       print_figures();
+
+    // a respin case after the base test, in the same run
+    if (!finished && $value$plusargs("respin=%s", respin_case))
+      run_respin_case(respin_case);
     if (errors == 0)
       end_run(1'b1);
     else
