--- a/rtl/hortensia_ibt.sv
+++ b/rtl/hortensia_ibt.sv
@@ -61,9 +61,8 @@
   logic [127:0]     long_pixels;
   logic [7:0]       short_wrapped;
   logic [7:0]       long_wrapped;
-  logic [3:0][34:0] threshold;
+  logic [3:0][18:0] threshold;
   logic [3:0][17:0] ended_count;
-  logic             thresholds_ready;
   logic [3:0]       fired;
   logic             result_valid;
   logic             result_interval;
@@ -182,7 +181,6 @@
     .head_row         (head_row),
     .take             (take),
     .imaging          (imaging),
-    .thresholds_ready (thresholds_ready),
     .mask_busy        (mask_busy),
     .test_running     (test_running),
     .test_command     (test_command),
@@ -410,8 +408,7 @@
     .cfg_open_fraction (cfg_open_fraction),
     .cfg_sigma         (cfg_sigma),
     .threshold         (threshold),
-    .ended_count       (ended_count),
-    .thresholds_ready  (thresholds_ready)
+    .ended_count       (ended_count)
   );
 
   // Scan the images at each boundary
--- a/rtl/ibt_image_scan.sv
+++ b/rtl/ibt_image_scan.sv
@@ -11,7 +11,7 @@
   input  logic [8:0]       read_address,
   input  logic             interval_start,
   input  logic             interval_long,
-  input  logic [3:0][34:0] threshold,
+  input  logic [3:0][18:0] threshold,
   input  logic [127:0]     short_pixels,
   input  logic [127:0]     long_pixels,
   input  logic [7:0]       short_wrapped,
@@ -131,8 +131,8 @@
     end else if (interval_start) begin
       for (int i = 0; i < 4; i++) begin
         if (i < 2 | interval_long) begin
-          limit[i] <= threshold[i][31:16];
-          overflow[i] <= threshold[i][34:16] >= 19'd65535;
+          limit[i] <= threshold[i][15:0];
+          overflow[i] <= threshold[i] >= 19'd65535;
           full_scale[i] <= wrapped_sticky[i];
         end
       end
--- a/rtl/ibt_sweep_ctrl.sv
+++ b/rtl/ibt_sweep_ctrl.sv
@@ -12,7 +12,6 @@
   input  logic [4:0]  head_row,
   output logic        take,
   input  logic        imaging,
-  input  logic        thresholds_ready,
   input  logic        mask_busy,
   input  logic        test_running,
   input  logic        test_command,
@@ -130,7 +129,7 @@
       IDLE: begin
         if (pending) begin
           lead_next = 2'd0;
-          if (tail_empty & thresholds_ready) begin
+          if (tail_empty) begin
             start_scan = 1'b1;
           end
         end else if (lead == 2'd3) begin
--- a/rtl/ibt_threshold.sv
+++ b/rtl/ibt_threshold.sv
@@ -12,9 +12,8 @@
   input  logic             cfg_update,
   input  logic [1:0][15:0] cfg_open_fraction,
   input  logic [1:0][7:0]  cfg_sigma,
-  output logic [3:0][34:0] threshold,
-  output logic [3:0][17:0] ended_count,
-  output logic             thresholds_ready
+  output logic [3:0][18:0] threshold,
+  output logic [3:0][17:0] ended_count
 );
 
   localparam logic [17:0] COUNT_MAX = '1;
@@ -37,10 +36,13 @@
   logic [1:0][1:0]  digit;
   logic             work_enable;
   logic             root_enable;
-  logic             threshold_enable;
+  logic             product_enable;
+  logic             hold_enable;
   logic             work_clk;
   logic             root_clk;
-  logic             threshold_clk;
+  logic             product_clk;
+  logic             hold_clk;
+  logic [3:0][34:0] product;
   logic [3:0][53:0] work;
   logic [3:0][25:0] remainder;
   logic [3:0][23:0] root;
@@ -87,9 +89,6 @@
     end
   end
 
-  // Keep the scan waiting in the cycle a transfer lands
-  assign thresholds_ready = !busy && !cfg_update;
-
   // Decode the phases
   assign open_phase = (step <= OPEN_LAST);
   assign variance_phase = (step > OPEN_LAST) && (step < ROOT_FIRST);
@@ -112,10 +111,11 @@
     end
   end
 
-  // Gate the work, root and threshold registers, open in reset so that every simulator applies it
+  // Gate the work, root, product and threshold registers, open in reset so that every simulator applies it
   assign work_enable = change || busy || !rst_n;
   assign root_enable = change || (busy && root_phase) || !rst_n;
-  assign threshold_enable = open_last || (busy && final_last) || !rst_n;
+  assign product_enable = open_last || (busy && final_last) || !rst_n;
+  assign hold_enable = (busy && final_last) || !rst_n;
 
   ibt_clock_gate u_work_gate (
     .clk       (clk),
@@ -131,11 +131,18 @@
     .gated_clk (root_clk)
   );
 
-  ibt_clock_gate u_threshold_gate (
+  ibt_clock_gate u_product_gate (
     .clk       (clk),
-    .enable    (threshold_enable),
+    .enable    (product_enable),
     .scan_en   (scan_en),
-    .gated_clk (threshold_clk)
+    .gated_clk (product_clk)
+  );
+
+  ibt_clock_gate u_hold_gate (
+    .clk       (clk),
+    .enable    (hold_enable),
+    .scan_en   (scan_en),
+    .gated_clk (hold_clk)
   );
 
   // Multiply two bits a step, shifting the product right
@@ -144,7 +151,7 @@
       if (open_phase) begin
         multiplicand[i] = {16'd0, count[i]};
       end else if (variance_phase) begin
-        multiplicand[i] = threshold[i][33:0];
+        multiplicand[i] = product[i][33:0];
       end else begin
         multiplicand[i] = {10'd0, root[i]};
       end
@@ -172,7 +179,7 @@
         if (change || open_last) begin
           work[i] <= '0;
         end else if (root_last) begin
-          work[i] <= {threshold[i][33:0], 20'd0};
+          work[i] <= {product[i][33:0], 20'd0};
         end else if (root_phase) begin
           work[i] <= {work[i][51:0], 2'b00};
         end else begin
@@ -203,18 +210,29 @@
   end
 
   // Hold the open product, then the threshold
-  always_ff @(posedge threshold_clk or negedge rst_n) begin
+  always_ff @(posedge product_clk or negedge rst_n) begin
     if (!rst_n) begin
-      threshold <= '0;
+      product <= '0;
     end else begin
       for (int i = 0; i < 4; i++) begin
         if (open_last) begin
-          threshold[i] <= {1'b0, stepped[i][33:0]};
+          product[i] <= {1'b0, stepped[i][33:0]};
         end else begin
-          threshold[i] <= stepped[i][46:12];
+          product[i] <= stepped[i][46:12];
         end
       end
     end
   end
+
+  // Keep the integer part of the last complete thresholds, so that a scan never waits for a restart
+  always_ff @(posedge hold_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      threshold <= '0;
+    end else begin
+      for (int i = 0; i < 4; i++) begin
+        threshold[i] <= stepped[i][46:28];
+      end
+    end
+  end
 
 endmodule
