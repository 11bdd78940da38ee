--- /dev/null
+++ b/tb/ibt_fullscale_tb.sv
@@ -0,0 +1,48 @@
+// Hortensia-IBT testbench with bank preload
+
+module ibt_fullscale_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  ibt_tb bench ();
+
+  // Give every bank model a port for preloaded words
+  bind SRAM_2P_behavioral_bm_bist ibt_tb_preload_tap tap (.clk(B_CLK));
+
+endmodule
+
+// Bank preload tap
+module ibt_tb_preload_tap (
+  input logic clk
+);
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import ibt_tb_pkg::*;
+
+  int bank = -1;
+  preload_t request;
+
+  // Tell the bank by the lane in the instance path, which a flattened design keeps in its names
+  initial begin
+    string path;
+    path = $sformatf("%m");
+    for (int i = 0; i + 9 <= path.len(); i++)
+      if (path.substr(i, i + 6) == "u_lane_")
+        bank = (path[i + 7] == "l" ? 4 : 0) + (path[i + 8] - "0");
+    if (bank < 0)
+      tb_error($sformatf("preload tap %s names no lane", path));
+    preload_backdoor = 1;
+  end
+
+  // Write a word for this bank straight into the model between clock edges
+  always @(negedge clk) begin
+    if (preload_requests.size() != 0 && preload_requests[0].bank == bank) begin
+      request = preload_requests.pop_front();
+      $display("[%0.1f us] preload: bank %0d word %0d = %h", $realtime / 1000.0, request.bank, request.address,
+               request.data);
+      SRAM_2P_behavioral_bm_bist.mem_arr[request.address] = request.data;
+    end
+  end
+
+endmodule
--- a/tb/ibt_tb_pkg.sv
+++ b/tb/ibt_tb_pkg.sv
@@ -263,6 +263,7 @@
     int fired_count [4];
 
     int image [2048];
+    int preload_image [2][2][2048];
     bit image_full_scale;
     bit verbose;
 
@@ -364,6 +365,16 @@
         trigger_inserted[i] = 0;
       end
       sweep_free = release_cycle + CLEAR_CYCLES + SCAN_SLACK;
+      for (int interval = 0; interval < 2; interval++)
+        for (int b = 0; b < 2; b++)
+          for (int p = 0; p < 2048; p++)
+            preload_image[interval][b][p] = 0;
+    endfunction
+
+    // Pixel pair written into a bank behind the ports
+    function void preload_pair(int interval, int band, int pixel, bit [31:0] pair);
+      preload_image[interval][band][pixel] = pair[15:0];
+      preload_image[interval][band][pixel + 1] = pair[31:16];
     endfunction
 
     // Event accepted at the port
@@ -518,11 +529,13 @@
       return count;
     endfunction
 
-    // Back-project the events of one interval
-    function void build_image(int band, int first, int last);
+    // Back-project the events of one interval onto what was preloaded
+    function void build_image(int band, int interval, int first, int last);
       image_full_scale = 0;
-      for (int p = 0; p < 2048; p++)
-        image[p] = 0;
+      for (int p = 0; p < 2048; p++) begin
+        image[p] = preload_image[interval][band][p];
+        preload_image[interval][band][p] = 0;
+      end
       for (int i = first; i < last; i++) begin
         candidate_t entry = candidates[band][i];
         if (entry.fate == FATE_DROPPED)
@@ -537,7 +550,6 @@
           for (int x = 0; x < 64; x++)
             if (rotated[x]) begin
               if (image[64 * y + x] == 65535) begin
-                image[64 * y + x] = 0;
                 image_full_scale = 1;
               end
               else begin
@@ -609,7 +621,7 @@
         long_pointer[b] = last;
       end
 
-      build_image(b, first, last);
+      build_image(b, slot.interval, first, last);
       count = saturate(taken, 262143);
 
       // Threshold and scan
@@ -716,4 +728,39 @@
     endfunction
   endclass
 
+  // Bank word to write behind the ports: bank 0 to 3 short, 4 to 7 long
+  typedef struct {
+    int bank;
+    int address;
+    bit [31:0] data;
+  } preload_t;
+
+  preload_t preload_requests [$];
+  bit preload_backdoor = 0;
+
+  // Write one bank word through the backdoor bench, once the block is idle, and tell the model
+  task automatic preload_word(virtual ibt_tb_ports ports, ibt_model model, bit [23:0] argument, bit [31:0] data);
+    preload_t request;
+    int interval = argument[12];
+    int guard = 0;
+    if (!preload_backdoor) begin
+      tb_error("a bank preload needs the backdoor bench ibt_fullscale_tb");
+      return;
+    end
+    while (model.pending_reports() != 0 && guard < 20000) begin
+      @(posedge ports.clk);
+      guard++;
+    end
+    request.bank = 4 * interval + argument[10:9];
+    request.address = argument[8:0];
+    request.data = data;
+    preload_requests.push_back(request);
+    while (preload_requests.size() != 0 && guard < 20010) begin
+      @(posedge ports.clk);
+      guard++;
+    end
+    tb_check(preload_requests.size() == 0, "the backdoor bench did not take a bank preload");
+    model.preload_pair(interval, argument[8], 64 * argument[7:3] + 8 * argument[2:0] + 2 * argument[10:9], data);
+  endtask
+
 endpackage
--- a/tb/ibt_tb_tests.sv
+++ b/tb/ibt_tb_tests.sv
@@ -10,9 +10,11 @@
   class ibt_tests extends ibt_bench;
     bit [95:0] stimulus [65536];
     bit [63:0] expected [65536];
+    string vector_root = "";
 
     function new(virtual ibt_tb_ports ports, string test_name, real period_ns, longint unsigned seed);
       super.new(ports, test_name, period_ns, seed);
+      void'($value$plusargs("vector_root=%s", vector_root));
     endfunction
 
     // Sustained sweep rate with a saturated event port
@@ -1131,8 +1133,8 @@
         stimulus[i] = {8'hFF, 88'h0};
         expected[i] = 64'h0;
       end
-      $readmemh({"tests/cases/", name, ".stim"}, stimulus);
-      $readmemh({"tests/cases/", name, ".expect"}, expected);
+      $readmemh({vector_root, "tests/cases/", name, ".stim"}, stimulus);
+      $readmemh({vector_root, "tests/cases/", name, ".expect"}, expected);
       if (stimulus[0][95:88] == 8'hFF) begin
         tb_error($sformatf("case %s: no stimulus in tests/cases/%s.stim", name, name));
         return;
@@ -1174,6 +1176,7 @@
             tick(data[0]);
           end
           8'h05: wait_cycles(argument);
+          8'h06: preload_word(ports, model, argument, data[31:0]);
           default: begin
             tb_error($sformatf("case %s: unknown operation %h on line %0d", name, operation, line));
             break;
@@ -1199,7 +1202,7 @@
       int file;
       string name;
       int cases = 0;
-      file = $fopen("tb/vector_cases.txt", "r");
+      file = $fopen({vector_root, "tb/vector_cases.txt"}, "r");
       if (file == 0) begin
         tb_error("cannot open tb/vector_cases.txt");
         return;
@@ -1228,6 +1231,7 @@
         "rate": test_rate();
         "science": test_significance();
         "vectors": test_vectors();
+        "fullscale": run_vector_case("fullscale");
         default: tb_error($sformatf("unknown test %s", test_name));
       endcase
       wait_cycles(10);
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -60,6 +60,11 @@
      - Wait
      - ``arg`` cycles
      - Waits.
+   * - 06
+     - Bank preload
+     - ``arg[12]`` interval, ``arg[10:9]`` bank, ``arg[8:0]`` word address, ``data[31:0]`` the word
+     - Writes the word into the bank model behind the ports. Only the bench ``ibt_fullscale_tb`` can do
+       this, and the sign-off bench fails the operation.
    * - 00
      - End
      -
@@ -131,6 +136,12 @@
      - 78
      - 122,000
 
+``fullscale`` is a case of the first ECO, written by ``model/gen_eco_cases.py --level 1``. It preloads
+five bank words near 65,535 in both halves, both bands and both intervals, drives increments past full
+scale and checks the held pixels and ``full_scale`` over three boundaries. It runs only in
+``ibt_fullscale_tb`` (``+test=fullscale``), because 65,535 sweeps into one pixel would take 16.8 million
+cycles.
+
 ``threshold.hex`` holds the cases of the threshold unit's own bench (``tests/unit/threshold_tb.sv``),
 written by ``model/gen_unit_cases.py``. Each line gives the event counts, the open fractions and
 significances of both bands, and the four expected thresholds T16.
--- /dev/null
+++ b/tests/cases/fullscale.expect
@@ -0,0 +1,13 @@
+// Hortensia-IBT model vectors, case fullscale: bank words preloaded near full scale, increments held at 65,535 and reported
+// Written by model/gen_eco_cases.py --level 1 (seed 21). Regenerate, do not edit.
+4000BFFFDA2C0004
+5000BFFFC8600003
+4000BFFFC74C0003
+60007FFFF8F00007
+500000008B000002
+7000BFFFF4A40005
+40000000C2000003
+60000000C2000003
+50000000C8000003
+70000000C8000003
+FFFFFFFFFFFFFFFF
--- /dev/null
+++ b/tests/cases/fullscale.stim
@@ -0,0 +1,104 @@
+// Hortensia-IBT model vectors, case fullscale: bank words preloaded near full scale, increments held at 65,535 and reported
+// Written by model/gen_eco_cases.py --level 1 (seed 21). Regenerate, do not edit.
+010000010000000000000000
+020000006B01A1C12A3A2107
+020000016B0404F2B09490B8
+0200000248007596A28F5B37
+02000003D7E11B1B7AA6540D
+02000004FD5E5EE3374CB756
+0200000579827B7ACAEA0518
+02000006F69542B8CECF8A17
+020000072EFF2F128330550F
+02000008870D6796814D31E8
+02000009C9D4D0203C6E3096
+0200000A039D74ED00D0722D
+0200000BEECA8C285EFCEA76
+0200000C6D9DEEEE95DA5109
+0200000D25199D6011BB55F8
+0200000EC056855FCB33444B
+0200000FEBE718DF3B74E9FB
+02000010B1A4A4F93B91E572
+020000116FD5CA040AD67E72
+02000012FED0C435FF602BDA
+02000013C54CB0E4BD1AA3F1
+02000014682204BBE0029715
+02000015711C718A9DAAF919
+02000016F4EE9A0308B8D0A0
+020000178A473A6A5434B6B5
+02000018B1A470B67F5F96B6
+02000019A618D1431DA5B627
+0200001AF01AEA92F3B3EB97
+0200001B05F204AB5E5284E4
+0200001CBDB39A6227A1D402
+0200001D16A591F4D1484C93
+0200001ECF0141301FF7F212
+0200001F05013278ED8DBAB6
+02000020293DC20674002B8E
+02000021BA7C3A758D500F76
+0200002266BE6E5457C9B2C0
+0200002326AE54EE7C1589B4
+02000024AA4486552FD940BB
+02000025784E1EA40981FA59
+02000026D1F4FB87DDAAAD70
+02000027131A83DC3C202FB0
+020000283287533DC7BF13AA
+02000029AC7DC96B35645553
+0200002ACD8BBE9CF8013EBB
+0200002BA87266A2E4DAF1C3
+0200002CF305BE92C13A13F3
+0200002DE5BB876AC34660FC
+0200002EFD23406594AD0FA3
+0200002F122842B4BAD1612A
+020000308F6438551F5AB5AD
+020000318F16DC8B79F075E6
+020000326354951FD3B7750F
+02000033575AEC6A3379F0EE
+02000034256A28B4EC54B3B3
+02000035892BB303E3371D01
+020000364ABFADFD68DBA816
+02000037F45AA8B65D7F17EA
+02000038805E50077389D071
+0200003951654ACD62C25387
+0200003A7C0513A4FEAE0341
+0200003B4405383662F7C6F9
+0200003CD588EE3806DEB3B1
+0200003D28B0894617E00DB8
+0200003EB74BA47DB7D4EA02
+0200003FFB7E0776FE29ACBE
+01000002000000000FFF0000
+010000030000000000000800
+010000040000000000508000
+010000050000000000508000
+010000060000000000001000
+010000070000000000001000
+010000080000000000001000
+010000090000000000001000
+010000010000000000000001
+0600022B0000000003E8FFFE
+0600016100000000FFFFFFFE
+060015A600000000FFFFFFFF
+060010F7000000000000FFFF
+03000000000000007D4FDF1F
+0300007000000000D5E23657
+030000110000000047CC9E0E
+0300005D000000004626C847
+03000061000000005C305348
+030000240000000024FE4D4F
+03000020000000005D7901B7
+040006D60000000000000000
+050002BC0000000000000000
+0600064800000000FFFF0014
+0300003300000000A66C1695
+0300001000000000B48610A2
+0300001B00000000E42D735C
+0300007800000000C73E2A24
+030000060000000015F7368D
+040005AA0000000000000001
+030000B400000000CF6E9798
+0300003C00000000CF0A7AF9
+0300003A00000000284F5858
+0300007D00000000BDBE6540
+030000A10000000085FF65D5
+0300007F00000000C67C39A6
+040006A00000000000000001
+000000000000000000000000
--- a/tests/unit/lane_tb.sv
+++ b/tests/unit/lane_tb.sv
@@ -86,17 +86,17 @@
     wrap_count = '{0, 0};
   endtask
 
-  // Bring one pixel of a word to full scale, then one increment past it
-  task automatic wrap_pixel(input logic [8:0] address, input int pixel, input int band);
+  // Bring one pixel of a word to full scale, then increment it past full scale
+  task automatic hold_pixel(input logic [8:0] address, input int pixel, input int band);
     logic [1:0]  single;
     logic [31:0] top;
-    logic [31:0] wrapped_word;
+    logic [31:0] both_word;
 
     single = 2'b01 << pixel;
     top = 32'h0003_0003;
     top[16*pixel +: 16] = PIXEL_MAX;
-    wrapped_word = top;
-    wrapped_word[16*pixel +: 16] = '0;
+    both_word = 32'h0004_0004;
+    both_word[16*pixel +: 16] = PIXEL_MAX;
 
     // Raise both pixels by 3, then the chosen one to full scale
     repeat (3) access(address, 1'b0, 2'b11);
@@ -107,11 +107,14 @@
     expect_wraps($sformatf("increments of word %0d below full scale", address), 0, 0);
     $display("word %0d pixel %0d at full scale, no wrapped pulse", address, pixel);
 
-    // Step past full scale
+    // Step past full scale, alone and with the other pixel
     access(address, 1'b0, single);
-    expect_word($sformatf("word %0d after the wrap", address), address, wrapped_word);
-    expect_wraps($sformatf("wrap of word %0d", address), band == 0, band == 1);
-    $display("word %0d pixel %0d wrapped to 0 with one pulse in band %0d", address, pixel, band);
+    expect_word($sformatf("word %0d after an increment at full scale", address), address, top);
+    expect_wraps($sformatf("increment at full scale of word %0d", address), band == 0, band == 1);
+    access(address, 1'b0, 2'b11);
+    expect_word($sformatf("word %0d after both increments", address), address, both_word);
+    expect_wraps($sformatf("both increments of word %0d", address), band == 0, band == 1);
+    $display("word %0d pixel %0d held at 65535 with one pulse a lost increment in band %0d", address, pixel, band);
   endtask
 
   initial begin
@@ -129,9 +132,9 @@
     expect_wraps("clear after reset", 0, 0);
     $display("bank cleared and read back");
 
-    // Wrap the low pixel in band 0 and the high pixel in band 1
-    wrap_pixel(BAND0_WORD, 0, 0);
-    wrap_pixel(BAND1_WORD, 1, 1);
+    // Hold the low pixel in band 0 and the high pixel in band 1
+    hold_pixel(BAND0_WORD, 0, 0);
+    hold_pixel(BAND1_WORD, 1, 1);
 
     // Clear both words and check they read zero
     access(BAND0_WORD, 1'b1, 2'b11);
@@ -142,7 +145,7 @@
     $display("both words cleared");
 
     if (errors == 0) begin
-      $display("PASS lane_tb: two pixels wrapped with their band's pulse, clears read zero");
+      $display("PASS lane_tb: two pixels held at full scale with their band's pulse, clears read zero");
     end else begin
       $error("lane_tb: %0d errors", errors);
     end
