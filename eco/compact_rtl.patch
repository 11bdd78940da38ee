--- a/rtl/ibt_regs.sv
+++ b/rtl/ibt_regs.sv
@@ -57,7 +57,7 @@
   localparam logic [7:0]  ADDRESS_DISCARDED = 8'h11;
   localparam logic [7:0]  ADDRESS_IDLE_DROPPED = 8'h12;
   localparam logic [7:0]  ADDRESS_REPORTS_DROPPED = 8'h13;
-  localparam logic [31:0] ID_VALUE = 32'h4942_5401;
+  localparam logic [31:0] ID_VALUE = 32'h4942_5410;
   localparam logic [1:0]  MASK_READ = 2'b01;
   localparam logic [1:0]  MASK_WRITE = 2'b10;
 
