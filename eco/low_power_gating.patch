--- a/rtl/ibt_update_lane.sv
+++ b/rtl/ibt_update_lane.sv
@@ -58,8 +58,8 @@
     end
   end
 
-  // Access the bank at every step
-  assign access = request_valid;
+  // Skip a step with both mask bits zero, since it leaves the word as it is
+  assign access = request_valid & (request_clear | mask_bits[0] | mask_bits[1]);
 
   // Follow the read issued at the bank
   always_ff @(posedge lane_clk or negedge rst_n) begin
