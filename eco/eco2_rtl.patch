--- a/rtl/ibt_rate_trigger.sv
+++ b/rtl/ibt_rate_trigger.sv
@@ -46,6 +46,7 @@
   logic [38:0]              product;
   logic [23:0]              product_sum;
   logic                     exceeded;
+  logic                     last_exceeded;
   logic [3:0][17:0]         top;
   logic [3:0]               top_valid;
   logic [3:0]               above;
@@ -184,14 +185,19 @@
 
   assign exceeded = ({9'd0, bin_count} > product[38:12]);
 
-  // Decide on the bin
+  // Decide on the bin, firing on the second of two compared bins over the threshold
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fired <= 1'b0;
+      last_exceeded <= 1'b0;
     end else if (bin_end) begin
       fired <= 1'b0;
+      last_exceeded <= last_exceeded && enable && armed && bin_complete;
     end else if (decide) begin
-      fired <= compared && exceeded;
+      fired <= compared && exceeded && last_exceeded;
+      last_exceeded <= compared && exceeded;
+    end else if (!armed) begin
+      last_exceeded <= 1'b0;
     end
   end
 
