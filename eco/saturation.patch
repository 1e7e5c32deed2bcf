--- a/rtl/bcs_lane.sv
+++ b/rtl/bcs_lane.sv
@@ -84,14 +84,17 @@
   // --------------------------------------------------------------------------
   // Saturate
   // --------------------------------------------------------------------------
+  // Symmetric range [-31, +31]: the code -32 never leaves the lane, so every
+  // weight word has a representable negation. A rounded value of -32 or
+  // below gives -31 (6'h21).
   logic [5:0] saturated_i;
   logic [5:0] saturated_q;
 
   always_comb begin
     if (rounded_i > 9'sd31)
       saturated_i = 6'h1f;
-    else if (rounded_i < -9'sd32)
-      saturated_i = 6'h20;
+    else if (rounded_i < -9'sd31)
+      saturated_i = 6'h21;
     else
       saturated_i = rounded_i[5:0];
   end
@@ -99,8 +102,8 @@
   always_comb begin
     if (rounded_q > 9'sd31)
       saturated_q = 6'h1f;
-    else if (rounded_q < -9'sd32)
-      saturated_q = 6'h20;
+    else if (rounded_q < -9'sd31)
+      saturated_q = 6'h21;
     else
       saturated_q = rounded_q[5:0];
   end
--- a/tb/bcs_ref_pkg.sv
+++ b/tb/bcs_ref_pkg.sv
@@ -31,11 +31,12 @@
   // ==========================================================================
   // Lane arithmetic
   // ==========================================================================
+  // Symmetric range [-31, +31]: -32 and everything below it give -31
   function automatic logic [5:0] saturate6(longint value);
     if (value > 31)
       return 6'sd31;
-    if (value < -32)
-      return -6'sd32;
+    if (value < -31)
+      return -6'sd31;
     return value[5:0];
   endfunction
 
