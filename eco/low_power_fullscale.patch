--- a/tb/ibt_tb_pkg.sv
+++ b/tb/ibt_tb_pkg.sv
@@ -744,6 +744,7 @@
 
   preload_t preload_requests [$];
   bit preload_backdoor = 0;
+  bit carry_short_preload = 0;
 
   // Write one bank word through the backdoor bench, once the block is idle, and tell the model
   task automatic preload_word(virtual ibt_tb_ports ports, ibt_model model, bit [23:0] argument, bit [31:0] data);
@@ -768,6 +769,16 @@
     end
     tb_check(preload_requests.size() == 0, "the backdoor bench did not take a bank preload");
     model.preload_pair(interval, argument[8], 64 * argument[7:3] + 8 * argument[2:0] + 2 * argument[10:9], data);
+
+    // Add a short word into the long image too, as the events it stands for would be
+    if (interval == 0 && carry_short_preload)
+      for (int half = 0; half < 2; half++) begin
+        int pixel = 64 * argument[7:3] + 8 * argument[2:0] + 2 * argument[10:9] + half;
+        int total = model.preload_image[1][argument[8]][pixel] + data[16 * half +: 16];
+        tb_check(total <= 65535,
+                 $sformatf("carried preload passes full scale at pixel %0d, which the model cannot flag", pixel));
+        model.preload_image[1][argument[8]][pixel] = total > 65535 ? 65535 : total;
+      end
   endtask
 
 endpackage
--- a/tb/ibt_tb_tests.sv
+++ b/tb/ibt_tb_tests.sv
@@ -1222,6 +1222,10 @@
     task run();
       progress($sformatf("clk period %0.3f ns, ring_clk period %0.1f ns", period_ns, ring_period_ns));
       case (test_name)
+        "fullscale_lp": begin
+          carry_short_preload = 1;
+          run_vector_case("fullscale_lp");
+        end
         "workload": test_workload();
         "latency": test_latency();
         "resets": test_resets();
