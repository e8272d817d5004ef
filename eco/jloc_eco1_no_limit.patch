deliberate test bug: the miss limit is ignored
diff --git a/rtl/walker/jloc_walker_mshr.sv b/rtl/walker/jloc_walker_mshr.sv
index 42aff2d..47adb67 100644
--- a/rtl/walker/jloc_walker_mshr.sv
+++ b/rtl/walker/jloc_walker_mshr.sv
@@ -104,7 +104,7 @@ module jloc_walker_mshr
   // allocate decision one gate longer. A free shows one cycle later, which
   // only delays the next allocation.
   assign live_entries = live_count_q + {4'd0, alloc_q};
-  assign at_limit = (miss_limit != 5'd0) & (live_entries >= miss_limit);
+  assign at_limit = 1'b0;
   assign room = free_any & ~at_limit;
 
   // A miss parks on a pending entry of its line index, whatever its bucket,
