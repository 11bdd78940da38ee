--- a/rtl/hortensia_ibt.sv
+++ b/rtl/hortensia_ibt.sv
@@ -98,6 +98,24 @@
   logic             mask_start;
   logic             mask_done;
   logic [63:0]      mask_read_data;
+  logic             imaging;
+  logic             scan_long;
+  logic [8:0]       scan_address;
+  logic             scan_blank;
+  logic             test_request;
+  logic             test_start;
+  logic             test_running;
+  logic             test_finish;
+  logic             test_command;
+  logic [8:0]       test_address;
+  logic             test_compare;
+  logic             test_write;
+  logic             test_checker;
+  logic             test_value;
+  logic             test_mask_access;
+  logic [8:0]       test_fail;
+  logic [8:0]       test_fail_flags;
+  logic [15:0]      test_cycles;
 
   // Leave the scan outputs low until the chains are stitched
   assign scan_out = '0;
@@ -117,6 +135,9 @@
     .reset_out_n (ring_reset_n)
   );
 
+  // Count imaging as off while the memory test runs
+  assign imaging = cfg_imaging & ~test_running;
+
   // Queue events and split them into bands
   ibt_event_queue u_queue (
     .clk           (clk),
@@ -140,7 +161,7 @@
     .energy_min         (cfg_energy_min),
     .energy_max         (cfg_energy_max),
     .energy_split       (cfg_energy_split),
-    .imaging            (cfg_imaging),
+    .imaging            (imaging),
     .take               (take),
     .keep               (head_keep),
     .band               (head_band),
@@ -160,14 +181,20 @@
     .head_column      (head_column),
     .head_row         (head_row),
     .take             (take),
-    .imaging          (cfg_imaging),
+    .imaging          (imaging),
     .thresholds_ready (thresholds_ready),
     .mask_busy        (mask_busy),
+    .test_running     (test_running),
+    .test_command     (test_command),
+    .test_address     (test_address),
     .read_short       (read_short),
     .read_long        (read_long),
     .read_address     (read_address),
     .clear_data       (clear_data),
     .scan_read        (scan_read),
+    .scan_long        (scan_long),
+    .scan_address     (scan_address),
+    .scan_blank       (scan_blank),
     .fetch_valid      (fetch_valid),
     .fetch_row        (fetch_row),
     .fetch_column     (fetch_column),
@@ -198,7 +225,38 @@
     .mask_write_data (mask_write_data),
     .mask_start      (mask_start),
     .mask_done       (mask_done),
-    .mask_read_data  (mask_read_data)
+    .mask_read_data  (mask_read_data),
+    .test_access     (test_mask_access),
+    .test_row        (read_address[8:3]),
+    .test_compare    (test_compare),
+    .test_write      (test_write),
+    .test_checker    (test_checker),
+    .test_value      (test_value),
+    .test_fail       (test_fail[8])
+  );
+
+  // Test the banks and the mask memory
+  ibt_memory_test u_memory_test (
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .scan_en        (scan_en),
+    .request        (test_request),
+    .imaging        (cfg_imaging),
+    .sequencer_idle (sequencer_idle),
+    .mask_busy      (mask_busy),
+    .fail           (test_fail),
+    .start          (test_start),
+    .running        (test_running),
+    .finish         (test_finish),
+    .command        (test_command),
+    .address        (test_address),
+    .compare        (test_compare),
+    .write          (test_write),
+    .checkerboard   (test_checker),
+    .value          (test_value),
+    .mask_access    (test_mask_access),
+    .fail_flags     (test_fail_flags),
+    .cycles         (test_cycles)
   );
 
   // Update the short and long images
@@ -210,8 +268,13 @@
     .read_address (read_address),
     .clear_data   (clear_data),
     .mask_bits    (mask_bits[1:0]),
+    .test_compare (test_compare),
+    .test_write   (test_write),
+    .test_checker (test_checker),
+    .test_value   (test_value),
     .pixel_pair   (short_pixels[31:0]),
-    .wrapped      (short_wrapped[1:0])
+    .wrapped      (short_wrapped[1:0]),
+    .test_fail    (test_fail[0])
   );
 
   ibt_update_lane u_lane_s1 (
@@ -222,8 +285,13 @@
     .read_address (read_address),
     .clear_data   (clear_data),
     .mask_bits    (mask_bits[3:2]),
+    .test_compare (test_compare),
+    .test_write   (test_write),
+    .test_checker (test_checker),
+    .test_value   (test_value),
     .pixel_pair   (short_pixels[63:32]),
-    .wrapped      (short_wrapped[3:2])
+    .wrapped      (short_wrapped[3:2]),
+    .test_fail    (test_fail[1])
   );
 
   ibt_update_lane u_lane_s2 (
@@ -234,8 +302,13 @@
     .read_address (read_address),
     .clear_data   (clear_data),
     .mask_bits    (mask_bits[5:4]),
+    .test_compare (test_compare),
+    .test_write   (test_write),
+    .test_checker (test_checker),
+    .test_value   (test_value),
     .pixel_pair   (short_pixels[95:64]),
-    .wrapped      (short_wrapped[5:4])
+    .wrapped      (short_wrapped[5:4]),
+    .test_fail    (test_fail[2])
   );
 
   ibt_update_lane u_lane_s3 (
@@ -246,8 +319,13 @@
     .read_address (read_address),
     .clear_data   (clear_data),
     .mask_bits    (mask_bits[7:6]),
+    .test_compare (test_compare),
+    .test_write   (test_write),
+    .test_checker (test_checker),
+    .test_value   (test_value),
     .pixel_pair   (short_pixels[127:96]),
-    .wrapped      (short_wrapped[7:6])
+    .wrapped      (short_wrapped[7:6]),
+    .test_fail    (test_fail[3])
   );
 
   ibt_update_lane u_lane_l0 (
@@ -258,8 +336,13 @@
     .read_address (read_address),
     .clear_data   (clear_data),
     .mask_bits    (mask_bits[1:0]),
+    .test_compare (test_compare),
+    .test_write   (test_write),
+    .test_checker (test_checker),
+    .test_value   (test_value),
     .pixel_pair   (long_pixels[31:0]),
-    .wrapped      (long_wrapped[1:0])
+    .wrapped      (long_wrapped[1:0]),
+    .test_fail    (test_fail[4])
   );
 
   ibt_update_lane u_lane_l1 (
@@ -270,8 +353,13 @@
     .read_address (read_address),
     .clear_data   (clear_data),
     .mask_bits    (mask_bits[3:2]),
+    .test_compare (test_compare),
+    .test_write   (test_write),
+    .test_checker (test_checker),
+    .test_value   (test_value),
     .pixel_pair   (long_pixels[63:32]),
-    .wrapped      (long_wrapped[3:2])
+    .wrapped      (long_wrapped[3:2]),
+    .test_fail    (test_fail[5])
   );
 
   ibt_update_lane u_lane_l2 (
@@ -282,8 +370,13 @@
     .read_address (read_address),
     .clear_data   (clear_data),
     .mask_bits    (mask_bits[5:4]),
+    .test_compare (test_compare),
+    .test_write   (test_write),
+    .test_checker (test_checker),
+    .test_value   (test_value),
     .pixel_pair   (long_pixels[95:64]),
-    .wrapped      (long_wrapped[5:4])
+    .wrapped      (long_wrapped[5:4]),
+    .test_fail    (test_fail[6])
   );
 
   ibt_update_lane u_lane_l3 (
@@ -294,8 +387,13 @@
     .read_address (read_address),
     .clear_data   (clear_data),
     .mask_bits    (mask_bits[7:6]),
+    .test_compare (test_compare),
+    .test_write   (test_write),
+    .test_checker (test_checker),
+    .test_value   (test_value),
     .pixel_pair   (long_pixels[127:96]),
-    .wrapped      (long_wrapped[7:6])
+    .wrapped      (long_wrapped[7:6]),
+    .test_fail    (test_fail[7])
   );
 
   // Keep the thresholds and event counts
@@ -307,6 +405,7 @@
     .count_band        (count_band),
     .interval_start    (interval_start),
     .interval_long     (interval_long),
+    .test_start        (test_start),
     .cfg_update        (cfg_update),
     .cfg_open_fraction (cfg_open_fraction),
     .cfg_sigma         (cfg_sigma),
@@ -321,8 +420,10 @@
     .rst_n             (core_rst_n),
     .scan_en           (scan_en),
     .scan_read         (scan_read),
-    .read_long         (read_long),
-    .read_address      (read_address),
+    .scan_blank        (scan_blank),
+    .test_start        (test_start),
+    .read_long         (scan_long),
+    .read_address      (scan_address),
     .interval_start    (interval_start),
     .interval_long     (interval_long),
     .threshold         (threshold),
@@ -352,7 +453,7 @@
     .rst_n     (core_rst_n),
     .scan_en   (scan_en),
     .enable    (cfg_rate_enable[0]),
-    .imaging   (cfg_imaging),
+    .imaging   (imaging),
     .scale     (cfg_rate_scale[0]),
     .bin_end   (interval_start),
     .bin_count (ended_count[0]),
@@ -366,7 +467,7 @@
     .rst_n     (core_rst_n),
     .scan_en   (scan_en),
     .enable    (cfg_rate_enable[1]),
-    .imaging   (cfg_imaging),
+    .imaging   (imaging),
     .scale     (cfg_rate_scale[1]),
     .bin_end   (interval_start),
     .bin_count (ended_count[1]),
@@ -380,7 +481,7 @@
     .rst_n     (core_rst_n),
     .scan_en   (scan_en),
     .enable    (cfg_rate_enable[2]),
-    .imaging   (cfg_imaging),
+    .imaging   (imaging),
     .scale     (cfg_rate_scale[2]),
     .bin_end   (long_bin_end),
     .bin_count (ended_count[2]),
@@ -394,7 +495,7 @@
     .rst_n     (core_rst_n),
     .scan_en   (scan_en),
     .enable    (cfg_rate_enable[3]),
-    .imaging   (cfg_imaging),
+    .imaging   (imaging),
     .scale     (cfg_rate_scale[3]),
     .bin_end   (long_bin_end),
     .bin_count (ended_count[3]),
@@ -476,7 +577,13 @@
     .boundary_count     (boundary_count),
     .discarded_count    (discarded_count),
     .idle_dropped_count (idle_dropped_count),
-    .reports_dropped    (reports_dropped)
+    .reports_dropped    (reports_dropped),
+    .test_request       (test_request),
+    .test_start         (test_start),
+    .test_running       (test_running),
+    .test_finish        (test_finish),
+    .test_fail_flags    (test_fail_flags),
+    .test_cycles        (test_cycles)
   );
 
 endmodule
--- a/rtl/ibt_image_scan.sv
+++ b/rtl/ibt_image_scan.sv
@@ -5,6 +5,8 @@
   input  logic             rst_n,
   input  logic             scan_en,
   input  logic             scan_read,
+  input  logic             scan_blank,
+  input  logic             test_start,
   input  logic             read_long,
   input  logic [8:0]       read_address,
   input  logic             interval_start,
@@ -35,21 +37,25 @@
   logic [3:0]            overflow;
   logic [3:0]            full_scale;
   logic                  read_valid;
+  logic                  read_blank;
   logic                  read_is_long;
   logic [8:0]            read_word;
   logic                  data_valid;
+  logic                  data_blank;
   logic                  data_long;
   logic [8:0]            data_word;
   logic [1:0][7:0][15:0] pixel;
   logic [1:0][15:0]      data_limit;
   logic [1:0]            data_overflow;
   logic                  pair_valid;
+  logic                  pair_blank;
   logic                  pair_long;
   logic [8:0]            pair_word;
   logic [1:0][7:0]       pair_flag;
   logic [1:0][3:0][15:0] pair_value;
   logic [1:0][3:0]       pair_index;
   logic                  quad_valid;
+  logic                  quad_blank;
   logic                  quad_long;
   logic [8:0]            quad_word;
   logic [1:0][3:0]       flag_count;
@@ -81,7 +87,7 @@
   logic                  long_overflow;
   logic                  long_full_scale;
 
-  // Collect wrapped increments per image until its boundary
+  // Collect wrapped increments per image until its boundary, or until a memory test erases the images
   always_comb begin
     wrapped_set = '0;
     for (int k = 0; k < 4; k++) begin
@@ -97,7 +103,7 @@
       wrapped_sticky <= '0;
     end else begin
       for (int i = 0; i < 4; i++) begin
-        if (interval_start & (i < 2 | interval_long)) begin
+        if ((interval_start & (i < 2 | interval_long)) | test_start) begin
           wrapped_sticky[i] <= 1'b0;
         end else begin
           wrapped_sticky[i] <= wrapped_sticky[i] | wrapped_set[i];
@@ -137,18 +143,22 @@
   always_ff @(posedge scan_clk or negedge rst_n) begin
     if (!rst_n) begin
       read_valid <= 1'b0;
+      read_blank <= 1'b0;
       read_is_long <= 1'b0;
       read_word <= '0;
       data_valid <= 1'b0;
+      data_blank <= 1'b0;
       data_long <= 1'b0;
       data_word <= '0;
       data_limit <= '0;
       data_overflow <= '0;
     end else begin
       read_valid <= scan_read;
+      read_blank <= scan_blank;
       read_is_long <= read_long;
       read_word <= read_address;
       data_valid <= read_valid;
+      data_blank <= read_blank;
       data_long <= read_is_long;
       data_word <= read_word;
       for (int m = 0; m < 2; m++) begin
@@ -169,6 +179,7 @@
   always_ff @(posedge scan_clk or negedge rst_n) begin
     if (!rst_n) begin
       pair_valid <= 1'b0;
+      pair_blank <= 1'b0;
       pair_long <= 1'b0;
       pair_word <= '0;
       pair_flag <= '0;
@@ -176,6 +187,7 @@
       pair_index <= '0;
     end else begin
       pair_valid <= data_valid;
+      pair_blank <= data_blank;
       pair_long <= data_long;
       pair_word <= data_word;
       for (int m = 0; m < 2; m++) begin
@@ -203,6 +215,7 @@
   always_ff @(posedge scan_clk or negedge rst_n) begin
     if (!rst_n) begin
       quad_valid <= 1'b0;
+      quad_blank <= 1'b0;
       quad_long <= 1'b0;
       quad_word <= '0;
       quad_count <= '0;
@@ -210,6 +223,7 @@
       quad_index <= '0;
     end else begin
       quad_valid <= pair_valid;
+      quad_blank <= pair_blank;
       quad_long <= pair_long;
       quad_word <= pair_word;
       for (int m = 0; m < 2; m++) begin
@@ -227,7 +241,8 @@
     end
   end
 
-  // Reduce to the largest pixel of the word
+  // Reduce to the largest pixel of the word. A blank scan takes zeros here, since the bank words that
+  // reach it are the memory test's.
   always_ff @(posedge scan_clk or negedge rst_n) begin
     if (!rst_n) begin
       word_valid <= 1'b0;
@@ -242,7 +257,11 @@
       word_word <= quad_word;
       word_count <= quad_count;
       for (int m = 0; m < 2; m++) begin
-        if (quad_value[m][1] > quad_value[m][0]) begin
+        if (quad_blank) begin
+          word_count[m] <= '0;
+          word_value[m] <= '0;
+          word_index[m] <= '0;
+        end else if (quad_value[m][1] > quad_value[m][0]) begin
           word_value[m] <= quad_value[m][1];
           word_index[m] <= {1'b1, quad_index[m][1]};
         end else begin
--- a/rtl/ibt_mask_unit.sv
+++ b/rtl/ibt_mask_unit.sv
@@ -17,7 +17,14 @@
   input  logic [63:0] mask_write_data,
   output logic        mask_start,
   output logic        mask_done,
-  output logic [63:0] mask_read_data
+  output logic [63:0] mask_read_data,
+  input  logic        test_access,
+  input  logic [5:0]  test_row,
+  input  logic        test_compare,
+  input  logic        test_write,
+  input  logic        test_checker,
+  input  logic        test_value,
+  output logic        test_fail
 );
 
   logic         ram_enable;
@@ -37,6 +44,25 @@
   logic [63:0]  row_data;
   logic [127:0] row_shifted;
   logic [63:0]  broadcast;
+  logic         test_clk;
+  logic         write_data_clk;
+  logic         test_read;
+  logic         test_write_now;
+  logic         test_write_start;
+  logic [1:0]   test_expected;
+  logic [1:0]   test_pattern;
+  logic         issue_check;
+  logic         issue_write_back;
+  logic [1:0]   issue_expected;
+  logic         read_check;
+  logic         read_write_back;
+  logic [1:0]   read_expected;
+  logic         check_valid;
+  logic [1:0]   check_expected;
+  logic [1:0]   one_wrong;
+  logic [1:0]   zero_wrong;
+  logic [31:0]  wrong_one;
+  logic [31:0]  wrong_zero;
 
   // Start a ring access only while the sequencer is idle and imaging is off
   assign mask_start = mask_request & ~served & ~mask_busy & ~imaging & sequencer_idle;
@@ -51,6 +77,17 @@
     end
   end
 
+  // Read the memory test's word with its first bank command. M0 writes it at once, and the read-write
+  // elements write it two cycles after the read, with the sequencer still on the same bank word.
+  assign test_read = test_access & test_compare;
+  assign test_write_now = test_access & test_write & ~test_compare;
+  assign test_write_start = test_write_now | read_write_back;
+
+  // Form the expected even and odd bits of the test word
+  assign test_expected[0] = test_value ^ (test_checker & ~test_row[0]);
+  assign test_expected[1] = test_value ^ (test_checker & test_row[0]);
+  assign test_pattern = {2{test_write_start}} & (read_write_back ? ~read_expected : test_expected);
+
   // Drive the memory from registers, ring access before fetch
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -58,17 +95,30 @@
       ram_write <= 1'b0;
       ram_address <= '0;
     end else begin
-      ram_enable <= mask_start | fetch_valid;
-      ram_write <= mask_start & mask_write;
-      ram_address <= mask_start ? mask_row : fetch_row;
+      ram_enable <= mask_start | fetch_valid | test_read | test_write_start;
+      ram_write <= (mask_start & mask_write) | test_write_start;
+      if (test_access | read_write_back) begin
+        ram_address <= test_row;
+      end else begin
+        ram_address <= mask_start ? mask_row : fetch_row;
+      end
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Load the write data of a ring access or a test write, with the gate open in reset for simulators
+  // with no reset edge
+  ibt_clock_gate u_write_data_gate (
+    .clk       (clk),
+    .enable    (mask_start | test_write_start | ~rst_n),
+    .scan_en   (scan_en),
+    .gated_clk (write_data_clk)
+  );
+
+  always_ff @(posedge write_data_clk or negedge rst_n) begin
     if (!rst_n) begin
       ram_write_data <= '0;
-    end else if (mask_start) begin
-      ram_write_data <= mask_write_data;
+    end else begin
+      ram_write_data <= (mask_write_data & {64{mask_start}}) | {32{test_pattern}};
     end
   end
 
@@ -106,6 +156,58 @@
 
   assign mask_read_data = row_data;
 
+  // Carry each test read to its compare, one cycle after the capture
+  ibt_clock_gate u_test_gate (
+    .clk       (clk),
+    .enable    (test_access | issue_check | read_check | check_valid | test_fail | ~rst_n),
+    .scan_en   (scan_en),
+    .gated_clk (test_clk)
+  );
+
+  always_ff @(posedge test_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      issue_check <= 1'b0;
+      issue_write_back <= 1'b0;
+      issue_expected <= '0;
+      read_check <= 1'b0;
+      read_write_back <= 1'b0;
+      read_expected <= '0;
+      check_valid <= 1'b0;
+      check_expected <= '0;
+    end else begin
+      issue_check <= test_read;
+      issue_write_back <= test_read & test_write;
+      issue_expected <= test_expected;
+      read_check <= issue_check;
+      read_write_back <= issue_write_back;
+      read_expected <= issue_expected;
+      check_valid <= read_check;
+      check_expected <= read_expected;
+    end
+  end
+
+  // Compare two bits of one parity a gate. Every gate is held low outside a test read, so the compare
+  // stays still while fetched rows pass during imaging.
+  assign one_wrong = {2{check_valid}} & ~check_expected;
+  assign zero_wrong = {2{check_valid}} & check_expected;
+
+  always_comb begin
+    for (int j = 0; j < 16; j++) begin
+      for (int c = 0; c < 2; c++) begin
+        wrong_one[2*j + c] = one_wrong[c] & (row_data[4*j + c] | row_data[4*j + c + 2]);
+        wrong_zero[2*j + c] = zero_wrong[c] & ~(row_data[4*j + c] & row_data[4*j + c + 2]);
+      end
+    end
+  end
+
+  always_ff @(posedge test_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      test_fail <= 1'b0;
+    end else begin
+      test_fail <= (|wrong_one) | (|wrong_zero);
+    end
+  end
+
   // Carry the column of each fetch along the read
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- /dev/null
+++ b/rtl/ibt_memory_test.sv
@@ -0,0 +1,126 @@
+// Memory test sequencer
+
+module ibt_memory_test (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+  input  logic        request,
+  input  logic        imaging,
+  input  logic        sequencer_idle,
+  input  logic        mask_busy,
+  input  logic [8:0]  fail,
+  output logic        start,
+  output logic        running,
+  output logic        finish,
+  output logic        command,
+  output logic [8:0]  address,
+  output logic        compare,
+  output logic        write,
+  output logic        checkerboard,
+  output logic        value,
+  output logic        mask_access,
+  output logic [8:0]  fail_flags,
+  output logic [15:0] cycles
+);
+
+  logic       test_clk;
+  logic       solid;
+  logic [2:0] element;
+  logic       gap;
+  logic [1:0] phase;
+  logic [8:0] word;
+  logic       down;
+  logic       single;
+  logic       word_step;
+  logic       element_end;
+  logic       gap_end;
+
+  // Start a waiting test once imaging is off and the core is idle
+  assign start = request & ~imaging & sequencer_idle & ~mask_busy;
+
+  // Run the clock from the start edge to the end edge, and in reset for simulators with no reset edge
+  ibt_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (start | running | ~rst_n),
+    .scan_en   (scan_en),
+    .gated_clk (test_clk)
+  );
+
+  // Decode the direction and pace of the element
+  assign down = (element == 3'd0) | (element == 3'd3) | (element == 3'd4);
+  assign single = (element == 3'd0) | (element == 3'd5);
+  assign word_step = running & ~gap & (single | (phase == 2'd3));
+  assign element_end = word_step & (&word);
+  assign gap_end = gap & (phase == 2'd2);
+  assign finish = gap_end & (element == 3'd5);
+
+  // Issue one command a word, in the first cycle of the word
+  assign command = running & ~gap & (single | (phase == 2'd0));
+  assign address = word ^ {9{down}};
+  assign compare = command & (element != 3'd0);
+  assign write = command & (element != 3'd5);
+  assign value = (element == 3'd2) | (element == 3'd4);
+  assign checkerboard = ~solid;
+
+  // Access the mask word with the first of its eight bank words in element order
+  assign mask_access = command & (word[2:0] == 3'd0);
+
+  // Step through both passes, with three idle cycles after each M0 and after the last M5. The last
+  // cycle returns every state register to its reset value, so a start only has to raise running.
+  always_ff @(posedge test_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      running <= 1'b0;
+      solid <= 1'b0;
+      element <= '0;
+      gap <= 1'b0;
+      phase <= '0;
+      word <= '0;
+    end else begin
+      if (start) begin
+        running <= 1'b1;
+      end
+      if (gap_end) begin
+        phase <= '0;
+      end else if (gap | ~single) begin
+        phase <= phase + 2'd1;
+      end
+      if (word_step) begin
+        word <= word + 9'd1;
+      end
+      if (gap_end) begin
+        gap <= 1'b0;
+        if (element == 3'd0) begin
+          element <= 3'd1;
+        end else begin
+          running <= 1'b0;
+          solid <= 1'b0;
+          element <= '0;
+        end
+      end else if (element_end) begin
+        if ((element == 3'd0) | (solid & (element == 3'd5))) begin
+          gap <= 1'b1;
+        end else if (element == 3'd5) begin
+          solid <= 1'b1;
+          element <= '0;
+        end else begin
+          element <= element + 3'd1;
+        end
+      end
+    end
+  end
+
+  // Collect the fail wires and count the cycles of the test
+  always_ff @(posedge test_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fail_flags <= '0;
+      cycles <= '0;
+    end else if (start) begin
+      fail_flags <= '0;
+      cycles <= '0;
+    end else begin
+      fail_flags <= fail_flags | fail;
+      cycles <= cycles + 16'd1;
+    end
+  end
+
+endmodule
--- a/rtl/ibt_regs.sv
+++ b/rtl/ibt_regs.sv
@@ -34,7 +34,13 @@
   input  logic [15:0]      boundary_count,
   input  logic [15:0]      discarded_count,
   input  logic [15:0]      idle_dropped_count,
-  input  logic [15:0]      reports_dropped
+  input  logic [15:0]      reports_dropped,
+  output logic             test_request,
+  input  logic             test_start,
+  input  logic             test_running,
+  input  logic             test_finish,
+  input  logic [8:0]       test_fail_flags,
+  input  logic [15:0]      test_cycles
 );
 
   localparam logic [7:0]  ADDRESS_ID = 8'h00;
@@ -69,7 +75,12 @@
     16'h1000, 16'h1000, 16'h1000, 16'h1000
   };
 
-  localparam int STATUS_WIDTH = 68;
+  localparam int STATUS_WIDTH = 94;
+
+  // Memory test registers
+  localparam logic [7:0]  ADDRESS_MEMTEST_COMMAND = 8'h14;
+  localparam logic [7:0]  ADDRESS_MEMTEST_STATUS = 8'h15;
+  localparam logic [1:0]  MEMTEST_START = 2'b01;
 
   // Ring domain
   logic                    control_imaging;
@@ -88,7 +99,8 @@
   logic                    mask_aborted;
   logic                    mask_issue;
   logic                    mask_issue_write;
-  logic [70:0]             mask_hold;
+  logic                    mask_issue_test;
+  logic [71:0]             mask_hold;
   logic                    mask_raise;
   logic                    mask_ring_request;
   logic                    mask_acknowledged;
@@ -119,6 +131,18 @@
   logic [15:0]             copy_idle_dropped;
   logic [15:0]             copy_reports_dropped;
   logic                    copy_mask_done;
+  logic                    copy_test_end;
+  logic                    copy_test_busy;
+  logic                    copy_test_done;
+  logic [8:0]              copy_test_fail;
+  logic [15:0]             copy_test_cycles;
+  logic                    test_aborted;
+  logic                    test_pass;
+  logic                    core_testing;
+  logic                    test_idle;
+  logic                    test_taken;
+  logic                    test_arrive;
+  logic [24:0]             test_result;
   logic                    load_mask_data;
   logic                    readable;
   logic                    writable;
@@ -144,6 +168,9 @@
   logic                    mask_waiting;
   logic                    mask_started;
   logic                    mask_orphan;
+  logic                    mask_row_test;
+  logic                    test_end_pending;
+  logic                    test_active;
   logic                    report_done;
   logic                    mask_read_clk;
   logic [63:0]             mask_read_hold;
@@ -213,19 +240,28 @@
       ADDRESS_DISCARDED: read_value = {16'd0, copy_discarded};
       ADDRESS_IDLE_DROPPED: read_value = {16'd0, copy_idle_dropped};
       ADDRESS_REPORTS_DROPPED: read_value = {16'd0, copy_reports_dropped};
+      ADDRESS_MEMTEST_COMMAND: read_value = '0;
+      ADDRESS_MEMTEST_STATUS: read_value = {test_result, 2'd0, core_testing, test_pass, test_aborted,
+                                            copy_test_done, copy_test_busy};
       default: readable = 1'b0;
     endcase
   end
 
+  // Refuse the mask and test commands while a test is busy or the core runs one
+  assign test_idle = !copy_test_busy && !core_testing;
   assign command_valid = (reg_write_data[1:0] == MASK_READ) || (reg_write_data[1:0] == MASK_WRITE);
   assign writable = ((reg_address >= ADDRESS_CONTROL) && (reg_address <= ADDRESS_MASK_DATA_LOW))
                   || (reg_address == ADDRESS_SNAPSHOT)
-                  || ((reg_address == ADDRESS_MASK_COMMAND) && command_valid && !control_imaging && !mask_busy);
+                  || ((reg_address == ADDRESS_MASK_COMMAND) && command_valid && !control_imaging && !mask_busy
+                      && test_idle)
+                  || ((reg_address == ADDRESS_MEMTEST_COMMAND) && (reg_write_data[1:0] == MEMTEST_START)
+                      && !control_imaging && !mask_busy && test_idle);
 
   assign reg_read_data = read_value;
   assign reg_refused = (reg_read && !readable) || (reg_write && (!writable || !core_alive));
   assign write_taken = reg_write && writable && core_alive;
   assign command_taken = write_taken && (reg_address == ADDRESS_MASK_COMMAND);
+  assign test_taken = write_taken && (reg_address == ADDRESS_MEMTEST_COMMAND);
   assign config_write = write_taken && (((reg_address >= ADDRESS_CONTROL) && (reg_address <= ADDRESS_RATE_SCALE3))
                                         || (reg_address == ADDRESS_SNAPSHOT));
 
@@ -324,7 +360,7 @@
     config_hold <= config_source;
   end
 
-  // Accept a mask access and request it from the core once the last handshake is over
+  // Accept a mask access or a test and request it from the core once the last handshake is over
   assign mask_raise = mask_issue && core_alive && !mask_ring_request && !mask_acknowledged;
 
   ibt_sync #(
@@ -344,6 +380,7 @@
       mask_aborted <= 1'b0;
       mask_issue <= 1'b0;
       mask_issue_write <= 1'b0;
+      mask_issue_test <= 1'b0;
       mask_ring_request <= 1'b0;
     end else if (!core_alive) begin
       mask_busy <= 1'b0;
@@ -355,8 +392,11 @@
         mask_busy <= 1'b1;
         mask_complete <= 1'b0;
         mask_aborted <= 1'b0;
+      end
+      if (command_taken || test_taken) begin
         mask_issue <= 1'b1;
         mask_issue_write <= reg_write_data[1];
+        mask_issue_test <= test_taken;
       end else if (mask_raise) begin
         mask_issue <= 1'b0;
       end
@@ -380,7 +420,7 @@
   );
 
   always_ff @(posedge mask_hold_clk) begin
-    mask_hold <= {mask_issue_write, mask_address, mask_data_high, mask_data_low};
+    mask_hold <= {mask_issue_test, mask_issue_write, mask_address, mask_data_high, mask_data_low};
   end
 
   // Write the mask data registers, or load them with the row of a completed read
@@ -461,6 +501,55 @@
     end
   end
 
+  // Keep the test status, busy from acceptance to the transfer that ends the test
+  assign copy_test_end = status_snapshot[93];
+  assign test_arrive = status_arrive && copy_test_end;
+
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      copy_test_busy <= 1'b0;
+      copy_test_done <= 1'b0;
+      test_aborted <= 1'b0;
+    end else if (!core_alive) begin
+      copy_test_busy <= 1'b0;
+      test_aborted <= test_aborted || copy_test_busy;
+    end else if (test_taken) begin
+      copy_test_busy <= 1'b1;
+      copy_test_done <= 1'b0;
+      test_aborted <= 1'b0;
+    end else if (test_arrive) begin
+      copy_test_busy <= 1'b0;
+      copy_test_done <= 1'b1;
+    end
+  end
+
+  // Copy the result with the transfer that ends a test. It reads as zero until DONE is set, so an
+  // accepted test clears it at once. No clock gate here, because its enable would come from the
+  // snapshot and cross the clocks outside the bounded copy registers.
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      copy_test_fail <= '0;
+      copy_test_cycles <= '0;
+    end else if (test_arrive) begin
+      copy_test_fail <= status_snapshot[92:84];
+      copy_test_cycles <= status_snapshot[83:68];
+    end
+  end
+
+  assign test_result = {copy_test_cycles, copy_test_fail} & {25{copy_test_done}};
+  assign test_pass = copy_test_done && (copy_test_fail == '0);
+
+  // See the core's test running
+  ibt_sync #(
+    .WIDTH       (1),
+    .RESET_VALUE (1'b0)
+  ) u_test_running_sync (
+    .clk   (ring_clk),
+    .rst_n (ring_rst_n),
+    .d     (test_active),
+    .q     (core_testing)
+  );
+
   // Core domain
 
   // Show this domain's reset state to the ring
@@ -534,7 +623,7 @@
   assign {cfg_imaging, cfg_rate_enable, cfg_energy_min, cfg_energy_max, cfg_energy_split,
           cfg_open_fraction, cfg_sigma, cfg_rate_scale} = config_set;
 
-  // Take a mask access on a rising request; a request seen during an access waits for its end
+  // Take a mask access or a test on a rising request; a request seen during an access waits for its end
   ibt_sync #(
     .WIDTH       (1),
     .RESET_VALUE (1'b0)
@@ -568,7 +657,7 @@
       end
       if (mask_arrive) begin
         mask_waiting <= 1'b1;
-      end else if (mask_start || !ring_alive) begin
+      end else if (mask_start || test_start || !ring_alive) begin
         mask_waiting <= 1'b0;
       end
       if (mask_start) begin
@@ -595,17 +684,20 @@
     if (!core_rst_n) begin
       mask_write <= 1'b0;
       mask_row <= '0;
+      mask_row_test <= 1'b0;
       mask_write_data <= '0;
     end else begin
       mask_write <= mask_hold[70];
       mask_row <= mask_hold[69:64];
+      mask_row_test <= mask_hold[71];
       mask_write_data <= mask_hold[63:0];
     end
   end
 
   // Offer a waiting access only while no status transfer is in flight, so that the read data
   // register never changes under a transfer
-  assign mask_request = (mask_waiting && !status_in_flight) || mask_started;
+  assign mask_request = (mask_waiting && !mask_row_test && !status_in_flight) || mask_started;
+  assign test_request = mask_waiting && mask_row_test;
 
   ibt_clock_gate u_mask_read_gate (
     .clk       (clk),
@@ -618,7 +710,7 @@
     mask_read_hold <= mask_read_data;
   end
 
-  // Send status after each configuration transfer, boundary scan and completed access
+  // Send status after each configuration transfer, boundary scan, completed access and test
   ibt_sync #(
     .WIDTH       (1),
     .RESET_VALUE (1'b0)
@@ -630,7 +722,8 @@
   );
 
   assign status_in_flight = status_request || status_acknowledged;
-  assign status_start = status_pending && ring_alive && !status_in_flight && !mask_started && !mask_start;
+  assign status_start = (status_pending || test_end_pending) && ring_alive && !status_in_flight && !mask_started
+                      && !mask_start;
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -660,6 +753,29 @@
     end
   end
 
+  // Hold a test's end until a transfer that carries it is acknowledged, also across a ring reset
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      test_end_pending <= 1'b0;
+    end else if (test_finish) begin
+      test_end_pending <= 1'b1;
+    end else if (status_request && status_acknowledged && status_snapshot[93]) begin
+      test_end_pending <= 1'b0;
+    end
+  end
+
+  // Show a test to the ring from its start until the transfer that ends it is acknowledged, so that the
+  // ring refuses commands until it holds the result, also after a ring reset in mid-test
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      test_active <= 1'b0;
+    end else if (test_start) begin
+      test_active <= 1'b1;
+    end else if (!test_running && !test_end_pending) begin
+      test_active <= 1'b0;
+    end
+  end
+
   ibt_clock_gate u_status_snapshot_gate (
     .clk       (clk),
     .enable    (status_start),
@@ -668,8 +784,9 @@
   );
 
   always_ff @(posedge status_snapshot_clk) begin
-    status_snapshot <= {boundary_count, status_clearing, status_idle, cfg_imaging, discarded_count,
-                        idle_dropped_count, reports_dropped, done_pending};
+    status_snapshot <= {test_end_pending, test_fail_flags, test_cycles, boundary_count, status_clearing,
+                        status_idle, cfg_imaging, discarded_count, idle_dropped_count, reports_dropped,
+                        done_pending};
   end
 
 endmodule
--- a/rtl/ibt_sweep_ctrl.sv
+++ b/rtl/ibt_sweep_ctrl.sv
@@ -14,11 +14,17 @@
   input  logic        imaging,
   input  logic        thresholds_ready,
   input  logic        mask_busy,
+  input  logic        test_running,
+  input  logic        test_command,
+  input  logic [8:0]  test_address,
   output logic        read_short,
   output logic        read_long,
   output logic [8:0]  read_address,
   output logic        clear_data,
   output logic        scan_read,
+  output logic        scan_long,
+  output logic [8:0]  scan_address,
+  output logic        scan_blank,
   output logic        fetch_valid,
   output logic [5:0]  fetch_row,
   output logic [5:0]  fetch_column,
@@ -52,7 +58,9 @@
   logic        pending_long;
   logic        pending;
   logic        pending_is_long;
-  logic        scan_long;
+  logic        sequence_read;
+  logic        sequence_long;
+  logic        test_lanes;
   logic        tail_first;
   logic        tail_second;
   logic        tail_empty;
@@ -80,13 +88,19 @@
   end
 
   // Decode the command of this cycle from the state
-  assign read_short = (state != IDLE);
-  assign read_long = (state == CLEAR) | (state == SWEEP) | ((state == SCAN) & scan_long);
-  assign read_address = counter;
-  assign clear_data = (state != SWEEP);
+  assign sequence_read = (state != IDLE);
+  assign sequence_long = (state == CLEAR) | (state == SWEEP) | ((state == SCAN) & scan_long);
   assign scan_read = (state == SCAN);
+  assign scan_address = counter;
   assign clearing = (state == CLEAR);
 
+  // Give the lanes to the memory test while it runs, and to no one for the rest of a blank scan
+  assign test_lanes = test_running | scan_blank;
+  assign read_short = test_lanes ? test_command : sequence_read;
+  assign read_long = test_lanes ? test_command : sequence_long;
+  assign read_address = test_lanes ? test_address : counter;
+  assign clear_data = ~test_lanes & (state != SWEEP);
+
   // Merge ticks into one pending boundary
   assign pending = boundary_pending | tick;
   assign pending_is_long = pending_long | tick_long;
@@ -180,7 +194,7 @@
       counter <= counter_next;
       lead <= lead_next;
       prefetched <= prefetched_next;
-      tail_first <= read_short;
+      tail_first <= sequence_read;
       tail_second <= tail_first;
       if (start_scan) begin
         scan_long <= pending_is_long;
@@ -188,6 +202,17 @@
     end
   end
 
+  // Blank a scan that starts while the test runs, to its end
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      scan_blank <= 1'b0;
+    end else if (start_scan) begin
+      scan_blank <= test_running;
+    end else if (state_next != SCAN) begin
+      scan_blank <= 1'b0;
+    end
+  end
+
   // Hold one boundary until its scan starts
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/ibt_threshold.sv
+++ b/rtl/ibt_threshold.sv
@@ -8,6 +8,7 @@
   input  logic             count_band,
   input  logic             interval_start,
   input  logic             interval_long,
+  input  logic             test_start,
   input  logic             cfg_update,
   input  logic [1:0][15:0] cfg_open_fraction,
   input  logic [1:0][7:0]  cfg_sigma,
@@ -50,7 +51,8 @@
   logic [3:0][27:0] trial_remainder;
   logic [3:0][28:0] difference;
 
-  // Count events per band and interval
+  // Count events per band and interval. A memory test starts only with the sequencer idle, so no
+  // increment meets its clear.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       count <= '0;
@@ -59,6 +61,8 @@
       for (int i = 0; i < 4; i++) begin
         if (interval_start && (i < 2 || interval_long)) begin
           ended_count[i] <= count[i];
+        end
+        if ((interval_start && (i < 2 || interval_long)) || test_start) begin
           count[i] <= {17'd0, count_increment && (count_band == i[0])};
         end else if (count_increment && (count_band == i[0]) && (count[i] != COUNT_MAX)) begin
           count[i] <= count[i] + 18'd1;
@@ -68,7 +72,7 @@
   end
 
   // Restart all four computations on any change
-  assign change = count_increment || interval_start || cfg_update;
+  assign change = count_increment || interval_start || cfg_update || test_start;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/ibt_update_lane.sv
+++ b/rtl/ibt_update_lane.sv
@@ -8,8 +8,13 @@
   input  logic [8:0]  read_address,
   input  logic        clear_data,
   input  logic [1:0]  mask_bits,
+  input  logic        test_compare,
+  input  logic        test_write,
+  input  logic        test_checker,
+  input  logic        test_value,
   output logic [31:0] pixel_pair,
-  output logic [1:0]  wrapped
+  output logic [1:0]  wrapped,
+  output logic        test_fail
 );
 
   logic        lane_clk;
@@ -17,10 +22,21 @@
   logic        issue_valid;
   logic [8:0]  issue_address;
   logic        issue_clear;
+  logic        issue_compare;
+  logic        issue_write;
+  logic        issue_checker;
+  logic        issue_value;
   logic        capture_valid;
   logic [8:0]  capture_address;
   logic        capture_clear;
   logic [1:0]  capture_mask;
+  logic        capture_compare;
+  logic        capture_write;
+  logic        capture_checker;
+  logic        capture_value;
+  logic        capture_test;
+  logic        capture_sweep;
+  logic        sweep_data;
   logic [31:0] read_data;
   logic        write_enable;
   logic [8:0]  write_address;
@@ -29,9 +45,18 @@
   logic [15:0] sum_high;
   logic        carry_low;
   logic        carry_high;
-
-  // Run the lane clock from the command through the write-back
-  assign lane_enable = read_enable | issue_valid | capture_valid | write_enable;
+  logic [1:0]  expected;
+  logic [1:0]  one_wrong;
+  logic [1:0]  zero_wrong;
+  logic [1:0]  pattern;
+  logic [1:0]  fill_low;
+  logic [1:0]  fill_high;
+  logic [15:0] wrong_one;
+  logic [15:0] wrong_zero;
+
+  // Run the lane clock from the command through the write-back, and one edge more after a fail, so that
+  // no fail outlasts its compare into the next test
+  assign lane_enable = read_enable | issue_valid | capture_valid | write_enable | test_fail;
 
   ibt_clock_gate u_clock_gate (
     .clk       (clk),
@@ -46,10 +71,18 @@
       issue_valid <= 1'b0;
       issue_address <= '0;
       issue_clear <= 1'b0;
+      issue_compare <= 1'b0;
+      issue_write <= 1'b0;
+      issue_checker <= 1'b0;
+      issue_value <= 1'b0;
     end else begin
       issue_valid <= read_enable;
       issue_address <= read_address;
       issue_clear <= clear_data;
+      issue_compare <= test_compare;
+      issue_write <= test_write;
+      issue_checker <= test_checker;
+      issue_value <= test_value;
     end
   end
 
@@ -68,23 +101,64 @@
       capture_address <= '0;
       capture_clear <= 1'b0;
       capture_mask <= '0;
+      capture_compare <= 1'b0;
+      capture_write <= 1'b0;
+      capture_checker <= 1'b0;
+      capture_value <= 1'b0;
     end else begin
       capture_valid <= issue_valid;
       capture_address <= issue_address;
       capture_clear <= issue_clear;
       capture_mask <= mask_bits;
+      capture_compare <= issue_compare;
+      capture_write <= issue_write;
+      capture_checker <= issue_checker;
+      capture_value <= issue_value;
     end
   end
 
-  // Increment both pixels of the word, holding each at full scale
+  // Increment both pixels of the word
   always_comb begin
     {carry_low, sum_low} = {1'b0, pixel_pair[15:0]} + {16'd0, capture_mask[0]};
     {carry_high, sum_high} = {1'b0, pixel_pair[31:16]} + {16'd0, capture_mask[1]};
-    sum_low = sum_low | {16{carry_low}};
-    sum_high = sum_high | {16{carry_high}};
   end
 
-  // Register the write-back, zero for a scan or a clear
+  // Form the expected even and odd bits of the test word
+  assign capture_test = capture_compare | capture_write;
+  assign expected[0] = capture_value ^ (capture_checker & ~capture_address[0]);
+  assign expected[1] = capture_value ^ (capture_checker & capture_address[0]);
+  assign pattern = {2{capture_write}} & (expected ^ {2{capture_compare}});
+
+  // Pass the sums of a sweep alone. Full scale and the test pattern share the OR on every bit, full scale
+  // on a whole half and the pattern on alternate bits.
+  assign sweep_data = ~capture_clear & ~capture_test;
+  assign capture_sweep = capture_valid & sweep_data;
+  assign fill_low = {2{carry_low & sweep_data}} | pattern;
+  assign fill_high = {2{carry_high & sweep_data}} | pattern;
+
+  // Compare two bits of one parity a gate. Every gate is held low outside a test read, so the compare
+  // stays still while the pixels change during imaging.
+  assign one_wrong = {2{capture_compare}} & ~expected;
+  assign zero_wrong = {2{capture_compare}} & expected;
+
+  always_comb begin
+    for (int j = 0; j < 8; j++) begin
+      for (int c = 0; c < 2; c++) begin
+        wrong_one[2*j + c] = one_wrong[c] & (pixel_pair[4*j + c] | pixel_pair[4*j + c + 2]);
+        wrong_zero[2*j + c] = zero_wrong[c] & ~(pixel_pair[4*j + c] & pixel_pair[4*j + c + 2]);
+      end
+    end
+  end
+
+  always_ff @(posedge lane_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      test_fail <= 1'b0;
+    end else begin
+      test_fail <= (|wrong_one) | (|wrong_zero);
+    end
+  end
+
+  // Register the write-back, none for a test read alone
   always_ff @(posedge lane_clk or negedge rst_n) begin
     if (!rst_n) begin
       write_enable <= 1'b0;
@@ -92,11 +166,11 @@
       write_data <= '0;
       wrapped <= '0;
     end else begin
-      write_enable <= capture_valid;
+      write_enable <= capture_valid & (capture_write | ~capture_compare);
       write_address <= capture_address;
-      write_data <= capture_clear ? 32'd0 : {sum_high, sum_low};
-      wrapped[0] <= capture_valid & ~capture_clear & ~capture_address[8] & (carry_low | carry_high);
-      wrapped[1] <= capture_valid & ~capture_clear & capture_address[8] & (carry_low | carry_high);
+      write_data <= ({sum_high, sum_low} & {32{sweep_data}}) | {{8{fill_high}}, {8{fill_low}}};
+      wrapped[0] <= capture_sweep & ~capture_address[8] & (carry_low | carry_high);
+      wrapped[1] <= capture_sweep & capture_address[8] & (carry_low | carry_high);
     end
   end
 
