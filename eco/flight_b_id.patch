--- a/rtl/ibt_regs.sv
+++ b/rtl/ibt_regs.sv
@@ -60 +60 @@
-  localparam logic [31:0] ID_VALUE = 32'h4942_5401;
+  localparam logic [31:0] ID_VALUE = 32'h4942_5403;
