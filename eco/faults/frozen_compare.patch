deliberate test bug: the tag compare of the frozen design, in which a line
whose fill failed misses from its first error beat on, although it is
still being filled or held. The first directed case of axi_faults, an
error line looked up during its fill, catches it.

--- a/build/eco/source/rtl/pmc_ref_cache.sv
+++ b/build/eco/source/rtl/pmc_ref_cache.sv
@@ -186,14 +186,11 @@
     end
   end
 
-  // tag compare
-  // A line whose fill failed still hits while it is being filled or held, so
-  // that no tag is allocated twice. Once evictable it misses, and it is
-  // dropped at the next edge.
+  // tag compare, a line that failed its fill is never hit again
   always_comb begin
     for (int index = 0; index < LINES; index++) begin
-      hit_left_vector[index] = tag_valid[index] && !(fill_failed[index] && evictable[index]) && (tag[index] == key_left);
-      hit_right_vector[index] = tag_valid[index] && !(fill_failed[index] && evictable[index]) && (tag[index] == key_right);
+      hit_left_vector[index] = tag_valid[index] && !fill_failed[index] && (tag[index] == key_left);
+      hit_right_vector[index] = tag_valid[index] && !fill_failed[index] && (tag[index] == key_right);
     end
   end
 
