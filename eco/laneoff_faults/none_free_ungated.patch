--- a/rtl/bpc_scaler.sv
+++ b/rtl/bpc_scaler.sv
@@ -196,6 +196,7 @@
         end
       end
     end
+    any_free = |half_free_seen;
   end
 
   assign admit = (state == S_IDLE) & head_valid & ~head_reserved & tile_clear & mask_present & any_free;
