--- a/tb/ibt_tb_pkg.sv
+++ b/tb/ibt_tb_pkg.sv
@@ -25,7 +25,7 @@
   localparam bit [7:0] REG_REPORTS_DROPPED = 8'h13;
   localparam int REG_COUNT = 20;
 
-  localparam bit [31:0] ID_VALUE = 32'h4942_5401;
+  localparam bit [31:0] ID_VALUE = 32'h4942_5410;
   localparam bit [5:0] RING_NODE = 6'd1;
   localparam int WINDOW = 32;
 
