--- a/rtl/norm_lane.sv
+++ b/rtl/norm_lane.sv
@@ -330,11 +330,10 @@
   assign above_l5     = requantized_l5 > REQUANT_BITS'(clip_high_l5);
   assign below_l5     = requantized_l5 < REQUANT_BITS'(clip_low_l5);
 
+  // A clipped sample gives the zero code
   always_comb begin
-    if (above_l5) begin
-      code_l5 = clip_high_l5;
-    end else if (below_l5) begin
-      code_l5 = clip_low_l5;
+    if (above_l5 || below_l5) begin
+      code_l5 = '0;
     end else begin
       code_l5 = requantized_l5[CODE_BITS-1:0];
     end
@@ -478,7 +477,23 @@
     write_entry <= entry_l9;
   end
 
-  assign write_valid = valid[WRITE_STAGE];
+  // The clip flag follows its sample to the write register on the free
+  // clock, which the spare flops beside the banks share. The flag at L10 is
+  // that of the sample in it whenever valid[WRITE_STAGE] is set.
+  logic clipped_l7;
+  logic clipped_l8;
+  logic clipped_l9;
+  logic clipped_l10;
+
+  always_ff @(posedge clk) begin
+    clipped_l7  <= clipped_l6;
+    clipped_l8  <= clipped_l7;
+    clipped_l9  <= clipped_l8;
+    clipped_l10 <= clipped_l9;
+  end
+
+  // A clipped sample leaves its entry unchanged
+  assign write_valid = valid[WRITE_STAGE] && !clipped_l10;
 
   // --------------------------------------------------------------------------
   // Assertions
