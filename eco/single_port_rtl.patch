--- a/rtl/hortensia_ibt.sv
+++ b/rtl/hortensia_ibt.sv
@@ -113,8 +113,9 @@
   logic             test_checker;
   logic             test_value;
   logic             test_mask_access;
-  logic [8:0]       test_fail;
-  logic [8:0]       test_fail_flags;
+  logic [16:0]      test_fail;
+  logic [16:0]      test_fail_flags;
+  logic             cycle_odd;
   logic [15:0]      test_cycles;
 
   // Leave the scan outputs low until the chains are stitched
@@ -204,6 +205,7 @@
     .count_band       (count_band),
     .clearing         (clearing),
     .idle             (sequencer_idle),
+    .cycle_odd        (cycle_odd),
     .boundary_count   (boundary_count)
   );
 
@@ -232,7 +234,7 @@
     .test_write      (test_write),
     .test_checker    (test_checker),
     .test_value      (test_value),
-    .test_fail       (test_fail[8])
+    .test_fail       (test_fail[16])
   );
 
   // Test the banks and the mask memory
@@ -244,6 +246,7 @@
     .imaging        (cfg_imaging),
     .sequencer_idle (sequencer_idle),
     .mask_busy      (mask_busy),
+    .cycle_odd      (cycle_odd),
     .fail           (test_fail),
     .start          (test_start),
     .running        (test_running),
@@ -274,7 +277,7 @@
     .test_value   (test_value),
     .pixel_pair   (short_pixels[31:0]),
     .wrapped      (short_wrapped[1:0]),
-    .test_fail    (test_fail[0])
+    .test_fail    (test_fail[1:0])
   );
 
   ibt_update_lane u_lane_s1 (
@@ -291,7 +294,7 @@
     .test_value   (test_value),
     .pixel_pair   (short_pixels[63:32]),
     .wrapped      (short_wrapped[3:2]),
-    .test_fail    (test_fail[1])
+    .test_fail    (test_fail[3:2])
   );
 
   ibt_update_lane u_lane_s2 (
@@ -308,7 +311,7 @@
     .test_value   (test_value),
     .pixel_pair   (short_pixels[95:64]),
     .wrapped      (short_wrapped[5:4]),
-    .test_fail    (test_fail[2])
+    .test_fail    (test_fail[5:4])
   );
 
   ibt_update_lane u_lane_s3 (
@@ -325,7 +328,7 @@
     .test_value   (test_value),
     .pixel_pair   (short_pixels[127:96]),
     .wrapped      (short_wrapped[7:6]),
-    .test_fail    (test_fail[3])
+    .test_fail    (test_fail[7:6])
   );
 
   ibt_update_lane u_lane_l0 (
@@ -342,7 +345,7 @@
     .test_value   (test_value),
     .pixel_pair   (long_pixels[31:0]),
     .wrapped      (long_wrapped[1:0]),
-    .test_fail    (test_fail[4])
+    .test_fail    (test_fail[9:8])
   );
 
   ibt_update_lane u_lane_l1 (
@@ -359,7 +362,7 @@
     .test_value   (test_value),
     .pixel_pair   (long_pixels[63:32]),
     .wrapped      (long_wrapped[3:2]),
-    .test_fail    (test_fail[5])
+    .test_fail    (test_fail[11:10])
   );
 
   ibt_update_lane u_lane_l2 (
@@ -376,7 +379,7 @@
     .test_value   (test_value),
     .pixel_pair   (long_pixels[95:64]),
     .wrapped      (long_wrapped[5:4]),
-    .test_fail    (test_fail[6])
+    .test_fail    (test_fail[13:12])
   );
 
   ibt_update_lane u_lane_l3 (
@@ -393,7 +396,7 @@
     .test_value   (test_value),
     .pixel_pair   (long_pixels[127:96]),
     .wrapped      (long_wrapped[7:6]),
-    .test_fail    (test_fail[7])
+    .test_fail    (test_fail[15:14])
   );
 
   // Keep the thresholds and event counts
--- a/rtl/ibt_bank_ram.sv
+++ b/rtl/ibt_bank_ram.sv
@@ -11,49 +11,79 @@
   input  logic [31:0] write_data
 );
 
-  // Disable both ports during scan shift
-  logic read_select;
-  logic write_select;
+  logic        read_odd;
+  logic        collision;
+  logic [1:0]  read_select;
+  logic [1:0]  write_select;
+  logic [7:0]  even_address;
+  logic [7:0]  odd_address;
+  logic [31:0] even_data;
+  logic [31:0] odd_data;
 
-  assign read_select = read_enable & ~scan_en;
-  assign write_select = write_enable & ~scan_en;
+  // Select one macro by the lowest address bit, none during scan shift
+  assign read_select[0] = read_enable & ~scan_en & ~read_address[0];
+  assign read_select[1] = read_enable & ~scan_en & read_address[0];
+  assign write_select[0] = write_enable & ~scan_en & ~write_address[0];
+  assign write_select[1] = write_enable & ~scan_en & write_address[0];
 
-  // Port A reads, port B writes, BIST inputs held inactive
-  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
+  assign even_address = write_select[0] ? write_address[8:1] : read_address[8:1];
+  assign odd_address = write_select[1] ? write_address[8:1] : read_address[8:1];
+
+  // A read and a write never select one macro in a cycle, because every run starts on an even cycle.
+  // Stop the RTL testbench if they do. The case inequality lets unknown selects before reset pass.
+  assign collision = (read_select[0] & write_select[0]) | (read_select[1] & write_select[1]);
+
+  always_ff @(posedge clk) begin
+    assert (collision !== 1'b1);
+  end
+
+  // Even words, BIST inputs held inactive
+  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram_even (
+    .A_CLK       (clk),
+    .A_MEN       (read_select[0] | write_select[0]),
+    .A_WEN       (write_select[0]),
+    .A_REN       (read_select[0]),
+    .A_ADDR      (even_address),
+    .A_DIN       (write_data),
+    .A_DLY       (1'b1),
+    .A_DOUT      (even_data),
+    .A_BM        ({32{1'b1}}),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (8'd0),
+    .A_BIST_DIN  (32'd0),
+    .A_BIST_BM   (32'd0)
+  );
+
+  // Odd words
+  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram_odd (
     .A_CLK       (clk),
-    .A_MEN       (read_select),
-    .A_WEN       (1'b0),
-    .A_REN       (1'b1),
-    .A_ADDR      (read_address),
-    .A_DIN       (32'd0),
+    .A_MEN       (read_select[1] | write_select[1]),
+    .A_WEN       (write_select[1]),
+    .A_REN       (read_select[1]),
+    .A_ADDR      (odd_address),
+    .A_DIN       (write_data),
     .A_DLY       (1'b1),
-    .A_DOUT      (read_data),
+    .A_DOUT      (odd_data),
     .A_BM        ({32{1'b1}}),
     .A_BIST_CLK  (1'b0),
     .A_BIST_EN   (1'b0),
     .A_BIST_MEN  (1'b0),
     .A_BIST_WEN  (1'b0),
     .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (9'd0),
+    .A_BIST_ADDR (8'd0),
     .A_BIST_DIN  (32'd0),
-    .A_BIST_BM   (32'd0),
-    .B_CLK       (clk),
-    .B_MEN       (write_select),
-    .B_WEN       (1'b1),
-    .B_REN       (1'b0),
-    .B_ADDR      (write_address),
-    .B_DIN       (write_data),
-    .B_DLY       (1'b1),
-    .B_DOUT      (),
-    .B_BM        ({32{1'b1}}),
-    .B_BIST_CLK  (1'b0),
-    .B_BIST_EN   (1'b0),
-    .B_BIST_MEN  (1'b0),
-    .B_BIST_WEN  (1'b0),
-    .B_BIST_REN  (1'b0),
-    .B_BIST_ADDR (9'd0),
-    .B_BIST_DIN  (32'd0),
-    .B_BIST_BM   (32'd0)
+    .A_BIST_BM   (32'd0)
   );
 
+  // Pass the word of the macro that was read
+  always_ff @(posedge clk) begin
+    read_odd <= read_address[0];
+  end
+
+  assign read_data = read_odd ? odd_data : even_data;
+
 endmodule
--- a/rtl/ibt_memory_test.sv
+++ b/rtl/ibt_memory_test.sv
@@ -8,7 +8,8 @@
   input  logic        imaging,
   input  logic        sequencer_idle,
   input  logic        mask_busy,
-  input  logic [8:0]  fail,
+  input  logic        cycle_odd,
+  input  logic [16:0] fail,
   output logic        start,
   output logic        running,
   output logic        finish,
@@ -19,7 +20,7 @@
   output logic        checkerboard,
   output logic        value,
   output logic        mask_access,
-  output logic [8:0]  fail_flags,
+  output logic [16:0] fail_flags,
   output logic [15:0] cycles
 );
 
@@ -35,8 +36,9 @@
   logic       element_end;
   logic       gap_end;
 
-  // Start a waiting test once imaging is off and the core is idle
-  assign start = request & ~imaging & sequencer_idle & ~mask_busy;
+  // Start a waiting test once imaging is off and the core is idle, on an odd cycle so that M0 starts on an
+  // even one
+  assign start = request & ~imaging & sequencer_idle & ~mask_busy & cycle_odd;
 
   // Run the clock from the start edge to the end edge, and in reset for simulators with no reset edge
   ibt_clock_gate u_clock_gate (
@@ -51,7 +53,8 @@
   assign single = (element == 3'd0) | (element == 3'd5);
   assign word_step = running & ~gap & (single | (phase == 2'd3));
   assign element_end = word_step & (&word);
-  assign gap_end = gap & (phase == 2'd2);
+  // End the gap after M0 on an odd cycle, so that M1 starts on an even one
+  assign gap_end = gap & phase[1] & (cycle_odd | (element == 3'd5));
   assign finish = gap_end & (element == 3'd5);
 
   // Issue one command a word, in the first cycle of the word
@@ -65,7 +68,7 @@
   // Access the mask word with the first of its eight bank words in element order
   assign mask_access = command & (word[2:0] == 3'd0);
 
-  // Step through both passes, with three idle cycles after each M0 and after the last M5. The last
+  // Step through both passes, with four idle cycles after each M0 and three after the last M5. The last
   // cycle returns every state register to its reset value, so a start only has to raise running.
   always_ff @(posedge test_clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/ibt_regs.sv
+++ b/rtl/ibt_regs.sv
@@ -39,7 +39,7 @@
   input  logic             test_start,
   input  logic             test_running,
   input  logic             test_finish,
-  input  logic [8:0]       test_fail_flags,
+  input  logic [16:0]      test_fail_flags,
   input  logic [15:0]      test_cycles
 );
 
@@ -75,11 +75,12 @@
     16'h1000, 16'h1000, 16'h1000, 16'h1000
   };
 
-  localparam int STATUS_WIDTH = 94;
+  localparam int STATUS_WIDTH = 102;
 
   // Memory test registers
   localparam logic [7:0]  ADDRESS_MEMTEST_COMMAND = 8'h14;
   localparam logic [7:0]  ADDRESS_MEMTEST_STATUS = 8'h15;
+  localparam logic [7:0]  ADDRESS_MEMTEST_FAIL = 8'h16;
   localparam logic [1:0]  MEMTEST_START = 2'b01;
 
   // Ring domain
@@ -134,7 +135,8 @@
   logic                    copy_test_end;
   logic                    copy_test_busy;
   logic                    copy_test_done;
-  logic [8:0]              copy_test_fail;
+  logic [16:0]             copy_test_fail;
+  logic [8:0]              lane_test_fail;
   logic [15:0]             copy_test_cycles;
   logic                    test_aborted;
   logic                    test_pass;
@@ -143,6 +145,7 @@
   logic                    test_taken;
   logic                    test_arrive;
   logic [24:0]             test_result;
+  logic [16:0]             macro_test_fail;
   logic                    load_mask_data;
   logic                    readable;
   logic                    writable;
@@ -243,6 +246,7 @@
       ADDRESS_MEMTEST_COMMAND: read_value = '0;
       ADDRESS_MEMTEST_STATUS: read_value = {test_result, 2'd0, core_testing, test_pass, test_aborted,
                                             copy_test_done, copy_test_busy};
+      ADDRESS_MEMTEST_FAIL: read_value = {15'd0, macro_test_fail};
       default: readable = 1'b0;
     endcase
   end
@@ -502,7 +506,7 @@
   end
 
   // Keep the test status, busy from acceptance to the transfer that ends the test
-  assign copy_test_end = status_snapshot[93];
+  assign copy_test_end = status_snapshot[101];
   assign test_arrive = status_arrive && copy_test_end;
 
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
@@ -531,12 +535,21 @@
       copy_test_fail <= '0;
       copy_test_cycles <= '0;
     end else if (test_arrive) begin
-      copy_test_fail <= status_snapshot[92:84];
+      copy_test_fail <= status_snapshot[100:84];
       copy_test_cycles <= status_snapshot[83:68];
     end
   end
 
-  assign test_result = {copy_test_cycles, copy_test_fail} & {25{copy_test_done}};
+  // Report a lane as failing when either of its macros failed
+  always_comb begin
+    for (int lane = 0; lane < 8; lane++) begin
+      lane_test_fail[lane] = copy_test_fail[2*lane] | copy_test_fail[2*lane + 1];
+    end
+    lane_test_fail[8] = copy_test_fail[16];
+  end
+
+  assign test_result = {copy_test_cycles, lane_test_fail} & {25{copy_test_done}};
+  assign macro_test_fail = copy_test_fail & {17{copy_test_done}};
   assign test_pass = copy_test_done && (copy_test_fail == '0);
 
   // See the core's test running
@@ -759,7 +772,7 @@
       test_end_pending <= 1'b0;
     end else if (test_finish) begin
       test_end_pending <= 1'b1;
-    end else if (status_request && status_acknowledged && status_snapshot[93]) begin
+    end else if (status_request && status_acknowledged && status_snapshot[101]) begin
       test_end_pending <= 1'b0;
     end
   end
--- a/rtl/ibt_sweep_ctrl.sv
+++ b/rtl/ibt_sweep_ctrl.sv
@@ -34,6 +34,7 @@
   output logic        count_band,
   output logic        clearing,
   output logic        idle,
+  output logic        cycle_odd,
   output logic [15:0] boundary_count
 );
 
@@ -76,6 +77,16 @@
   logic        fetch_next;
   logic [4:0]  sweep_row;
 
+  // Toggle the cycle parity, even in the first cycle after reset. Every run on the banks starts on an
+  // even cycle, so that no read of a new run takes the macro of a pending write-back of the last one.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cycle_odd <= 1'b0;
+    end else begin
+      cycle_odd <= ~cycle_odd;
+    end
+  end
+
   // Register the boundary inputs at the port
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -130,14 +141,14 @@
       IDLE: begin
         if (pending) begin
           lead_next = 2'd0;
-          if (tail_empty & thresholds_ready) begin
+          if (tail_empty & thresholds_ready & cycle_odd) begin
             start_scan = 1'b1;
           end
         end else if (lead == 2'd3) begin
           start_sweep = 1'b1;
         end else if (lead != 2'd0) begin
           lead_next = lead + 2'd1;
-        end else if (next_valid) begin
+        end else if (next_valid & ~cycle_odd) begin
           fetch_first = 1'b1;
           lead_next = 2'd1;
         end
--- a/rtl/ibt_update_lane.sv
+++ b/rtl/ibt_update_lane.sv
@@ -14,7 +14,7 @@
   input  logic        test_value,
   output logic [31:0] pixel_pair,
   output logic [1:0]  wrapped,
-  output logic        test_fail
+  output logic [1:0]  test_fail
 );
 
   logic        lane_clk;
@@ -56,7 +56,7 @@
 
   // Run the lane clock from the command through the write-back, and one edge more after a fail, so that
   // no fail outlasts its compare into the next test
-  assign lane_enable = read_enable | issue_valid | capture_valid | write_enable | test_fail;
+  assign lane_enable = read_enable | issue_valid | capture_valid | write_enable | (|test_fail);
 
   ibt_clock_gate u_clock_gate (
     .clk       (clk),
@@ -123,10 +123,11 @@
     {carry_high, sum_high} = {1'b0, pixel_pair[31:16]} + {16'd0, capture_mask[1]};
   end
 
-  // Form the expected even and odd bits of the test word
+  // Form the expected even and odd bits of the test word. The checkerboard turns on address bit 1, the
+  // word parity inside each macro, so that neighbouring words of one macro hold opposite values.
   assign capture_test = capture_compare | capture_write;
-  assign expected[0] = capture_value ^ (capture_checker & ~capture_address[0]);
-  assign expected[1] = capture_value ^ (capture_checker & capture_address[0]);
+  assign expected[0] = capture_value ^ (capture_checker & ~capture_address[1]);
+  assign expected[1] = capture_value ^ (capture_checker & capture_address[1]);
   assign pattern = {2{capture_write}} & (expected ^ {2{capture_compare}});
 
   // Pass the sums of a sweep alone. Full scale and the test pattern share the OR on every bit, full scale
@@ -152,9 +153,10 @@
 
   always_ff @(posedge lane_clk or negedge rst_n) begin
     if (!rst_n) begin
-      test_fail <= 1'b0;
+      test_fail <= '0;
     end else begin
-      test_fail <= (|wrong_one) | (|wrong_zero);
+      test_fail[0] <= ((|wrong_one) | (|wrong_zero)) & ~capture_address[0];
+      test_fail[1] <= ((|wrong_one) | (|wrong_zero)) & capture_address[0];
     end
   end
 
