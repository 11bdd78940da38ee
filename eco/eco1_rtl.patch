--- a/rtl/ibt_update_lane.sv
+++ b/rtl/ibt_update_lane.sv
@@ -76,10 +76,12 @@
     end
   end
 
-  // Increment both pixels of the word
+  // Increment both pixels of the word, holding each at full scale
   always_comb begin
     {carry_low, sum_low} = {1'b0, pixel_pair[15:0]} + {16'd0, capture_mask[0]};
     {carry_high, sum_high} = {1'b0, pixel_pair[31:16]} + {16'd0, capture_mask[1]};
+    sum_low = sum_low | {16{carry_low}};
+    sum_high = sum_high | {16{carry_high}};
   end
 
   // Register the write-back, zero for a scan or a clear
