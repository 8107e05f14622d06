--- a/rtl/top/cell_list.sv
+++ b/rtl/top/cell_list.sv
@@ -364,7 +364,9 @@
     end
   end
 
-  assign pool_empty = (list_count == 9'd0) & (fresh_next == 9'd256);
+  // Cells in the free queue or in an eviction's walk count as free, so a
+  // second eviction waits until the first one's cells are on the list
+  assign pool_empty = (list_count == 9'd0) & (fresh_next == 9'd256) & ~walk_busy & ~queue_ready;
 
   // ==========================================================================
   // Eviction walk
