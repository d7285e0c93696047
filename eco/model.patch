--- a/model/demod_model_pkg.sv
+++ b/model/demod_model_pkg.sv
@@ -24,6 +24,16 @@
     return value;
   endfunction
 
+  // update term of the tap update, release 1.1: value / 2**shift rounded to
+  // nearest with ties away from zero, so that a value and its negative give
+  // opposite terms. Shift 0 returns the value.
+  function automatic int update_term(int value, int shift);
+    int magnitude;
+    magnitude = (value < 0) ? -value : value;
+    magnitude = (magnitude + ((1 << shift) >> 1)) >> shift;
+    return (value < 0) ? -magnitude : magnitude;
+  endfunction
+
   // decoder of data symbol n, counted from the decoder's start
   function automatic int symbol_decoder(longint n);
     int segment_phase;
@@ -315,9 +325,9 @@
 
       // update terms, with the shifts of this run
       foreach (x_step[i])
-        x_step[i] = x_line[i] >>> step_ff;
+        x_step[i] = update_term(x_line[i], step_ff);
       for (int i = 0; i < FB_HISTORY; i++)
-        r_step[i] = (64 * r_line[i]) >>> step_fb;
+        r_step[i] = update_term(64 * r_line[i], step_fb);
 
       for (int i = 0; i < SEGMENT_LENGTH; i++)
         equalize(i);
@@ -403,7 +413,7 @@
         end
       end
       r_line[ri] = reference_level;
-      r_step[ri] = (64 * reference_level) >>> step_fb;
+      r_step[ri] = update_term(64 * reference_level, step_fb);
 
       error_negative_2 = error_negative_1;
       error_negative_1 = y < 4096 * reference_level;
