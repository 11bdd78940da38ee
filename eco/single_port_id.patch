--- a/rtl/ibt_regs.sv
+++ b/rtl/ibt_regs.sv
@@ -66 +66 @@
-  localparam logic [31:0] ID_VALUE = 32'h4942_5403;
+  localparam logic [31:0] ID_VALUE = 32'h4942_5430;
