--- a/rtl/hortensia_ibt.sv
+++ b/rtl/hortensia_ibt.sv
@@ -41,6 +41,8 @@
   logic             read_long;
   logic [8:0]       read_address;
   logic             clear_data;
+  logic             long_zero;
+  logic             scan_long_read;
   logic             scan_read;
   logic             fetch_valid;
   logic [5:0]       fetch_row;
@@ -167,7 +169,9 @@
     .read_long        (read_long),
     .read_address     (read_address),
     .clear_data       (clear_data),
+    .long_zero        (long_zero),
     .scan_read        (scan_read),
+    .scan_long_read   (scan_long_read),
     .fetch_valid      (fetch_valid),
     .fetch_row        (fetch_row),
     .fetch_column     (fetch_column),
@@ -201,7 +205,7 @@
     .mask_read_data  (mask_read_data)
   );
 
-  // Update the short and long images
+  // Update the short images at each sweep step, and add them into the long images at each boundary
   ibt_update_lane u_lane_s0 (
     .clk          (clk),
     .rst_n        (core_rst_n),
@@ -250,50 +254,54 @@
     .wrapped      (short_wrapped[7:6])
   );
 
-  ibt_update_lane u_lane_l0 (
+  ibt_accumulate_lane u_lane_l0 (
     .clk          (clk),
     .rst_n        (core_rst_n),
     .scan_en      (scan_en),
     .read_enable  (read_long),
     .read_address (read_address),
-    .clear_data   (clear_data),
-    .mask_bits    (mask_bits[1:0]),
+    .zero_data    (long_zero),
+    .clearing     (clearing),
+    .short_pair   (short_pixels[31:0]),
     .pixel_pair   (long_pixels[31:0]),
     .wrapped      (long_wrapped[1:0])
   );
 
-  ibt_update_lane u_lane_l1 (
+  ibt_accumulate_lane u_lane_l1 (
     .clk          (clk),
     .rst_n        (core_rst_n),
     .scan_en      (scan_en),
     .read_enable  (read_long),
     .read_address (read_address),
-    .clear_data   (clear_data),
-    .mask_bits    (mask_bits[3:2]),
+    .zero_data    (long_zero),
+    .clearing     (clearing),
+    .short_pair   (short_pixels[63:32]),
     .pixel_pair   (long_pixels[63:32]),
     .wrapped      (long_wrapped[3:2])
   );
 
-  ibt_update_lane u_lane_l2 (
+  ibt_accumulate_lane u_lane_l2 (
     .clk          (clk),
     .rst_n        (core_rst_n),
     .scan_en      (scan_en),
     .read_enable  (read_long),
     .read_address (read_address),
-    .clear_data   (clear_data),
-    .mask_bits    (mask_bits[5:4]),
+    .zero_data    (long_zero),
+    .clearing     (clearing),
+    .short_pair   (short_pixels[95:64]),
     .pixel_pair   (long_pixels[95:64]),
     .wrapped      (long_wrapped[5:4])
   );
 
-  ibt_update_lane u_lane_l3 (
+  ibt_accumulate_lane u_lane_l3 (
     .clk          (clk),
     .rst_n        (core_rst_n),
     .scan_en      (scan_en),
     .read_enable  (read_long),
     .read_address (read_address),
-    .clear_data   (clear_data),
-    .mask_bits    (mask_bits[7:6]),
+    .zero_data    (long_zero),
+    .clearing     (clearing),
+    .short_pair   (short_pixels[127:96]),
     .pixel_pair   (long_pixels[127:96]),
     .wrapped      (long_wrapped[7:6])
   );
@@ -321,7 +329,7 @@
     .rst_n             (core_rst_n),
     .scan_en           (scan_en),
     .scan_read         (scan_read),
-    .read_long         (read_long),
+    .scan_long         (scan_long_read),
     .read_address      (read_address),
     .interval_start    (interval_start),
     .interval_long     (interval_long),
--- /dev/null
+++ b/rtl/ibt_accumulate_lane.sv
@@ -0,0 +1,140 @@
+// Long image accumulation lane
+
+module ibt_accumulate_lane (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+  input  logic        read_enable,
+  input  logic [8:0]  read_address,
+  input  logic        zero_data,
+  input  logic        clearing,
+  input  logic [31:0] short_pair,
+  output logic [31:0] pixel_pair,
+  output logic [1:0]  wrapped
+);
+
+  logic        lane_clk;
+  logic        lane_enable;
+  logic        request_valid;
+  logic [8:0]  request_address;
+  logic        request_zero;
+  logic        request_clearing;
+  logic        issue_valid;
+  logic [8:0]  issue_address;
+  logic        issue_zero;
+  logic        issue_clearing;
+  logic        capture_valid;
+  logic [8:0]  capture_address;
+  logic        capture_zero;
+  logic        capture_clearing;
+  logic [31:0] long_pair;
+  logic [31:0] read_data;
+  logic        write_enable;
+  logic [8:0]  write_address;
+  logic [31:0] write_data;
+  logic [15:0] sum_low;
+  logic [15:0] sum_high;
+  logic        carry_low;
+  logic        carry_high;
+
+  // Run the lane clock from the command through the write-back
+  assign lane_enable = read_enable | request_valid | issue_valid | capture_valid | write_enable;
+
+  ibt_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (lane_enable),
+    .scan_en   (scan_en),
+    .gated_clk (lane_clk)
+  );
+
+  // Delay each command a cycle, in step with the short lane of the pair
+  always_ff @(posedge lane_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      request_valid <= 1'b0;
+      request_address <= '0;
+      request_zero <= 1'b0;
+      request_clearing <= 1'b0;
+    end else begin
+      request_valid <= read_enable;
+      request_address <= read_address;
+      request_zero <= zero_data;
+      request_clearing <= clearing;
+    end
+  end
+
+  // Follow the read issued at the bank
+  always_ff @(posedge lane_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      issue_valid <= 1'b0;
+      issue_address <= '0;
+      issue_zero <= 1'b0;
+      issue_clearing <= 1'b0;
+    end else begin
+      issue_valid <= request_valid;
+      issue_address <= request_address;
+      issue_zero <= request_zero;
+      issue_clearing <= request_clearing;
+    end
+  end
+
+  // Capture the bank output with no logic before the flip-flops
+  always_ff @(posedge lane_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      long_pair <= '0;
+    end else begin
+      long_pair <= read_data;
+    end
+  end
+
+  always_ff @(posedge lane_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      capture_valid <= 1'b0;
+      capture_address <= '0;
+      capture_zero <= 1'b0;
+      capture_clearing <= 1'b0;
+    end else begin
+      capture_valid <= issue_valid;
+      capture_address <= issue_address;
+      capture_zero <= issue_zero;
+      capture_clearing <= issue_clearing;
+    end
+  end
+
+  // Add the short pixels that the paired lane captured in the same cycle, holding each sum at full scale
+  always_comb begin
+    {carry_low, sum_low} = {1'b0, long_pair[15:0]} + {1'b0, short_pair[15:0]};
+    {carry_high, sum_high} = {1'b0, long_pair[31:16]} + {1'b0, short_pair[31:16]};
+    sum_low = sum_low | {16{carry_low}};
+    sum_high = sum_high | {16{carry_high}};
+  end
+
+  // Write the sum back, or zero once it has gone to a long boundary's scan or in the clear
+  always_ff @(posedge lane_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_enable <= 1'b0;
+      write_address <= '0;
+      write_data <= '0;
+      pixel_pair <= '0;
+      wrapped <= '0;
+    end else begin
+      write_enable <= capture_valid;
+      write_address <= capture_address;
+      write_data <= capture_zero ? 32'd0 : {sum_high, sum_low};
+      pixel_pair <= {sum_high, sum_low};
+      wrapped[0] <= capture_valid & ~capture_clearing & ~capture_address[8] & (carry_low | carry_high);
+      wrapped[1] <= capture_valid & ~capture_clearing & capture_address[8] & (carry_low | carry_high);
+    end
+  end
+
+  ibt_bank_ram u_bank (
+    .clk           (clk),
+    .scan_en       (scan_en),
+    .read_enable   (request_valid),
+    .read_address  (request_address),
+    .read_data     (read_data),
+    .write_enable  (write_enable),
+    .write_address (write_address),
+    .write_data    (write_data)
+  );
+
+endmodule
--- a/rtl/ibt_bank_ram.sv
+++ b/rtl/ibt_bank_ram.sv
@@ -19,11 +19,12 @@
   assign write_select = write_enable & ~scan_en;
 
   // Port A reads, port B writes, BIST inputs held inactive
+  // An idle edge costs nothing only with MEN, WEN and REN all low, so each enable follows its select
   RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
     .A_CLK       (clk),
     .A_MEN       (read_select),
     .A_WEN       (1'b0),
-    .A_REN       (1'b1),
+    .A_REN       (read_select),
     .A_ADDR      (read_address),
     .A_DIN       (32'd0),
     .A_DLY       (1'b1),
@@ -39,7 +40,7 @@
     .A_BIST_BM   (32'd0),
     .B_CLK       (clk),
     .B_MEN       (write_select),
-    .B_WEN       (1'b1),
+    .B_WEN       (write_select),
     .B_REN       (1'b0),
     .B_ADDR      (write_address),
     .B_DIN       (write_data),
--- a/rtl/ibt_image_scan.sv
+++ b/rtl/ibt_image_scan.sv
@@ -5,7 +5,7 @@
   input  logic             rst_n,
   input  logic             scan_en,
   input  logic             scan_read,
-  input  logic             read_long,
+  input  logic             scan_long,
   input  logic [8:0]       read_address,
   input  logic             interval_start,
   input  logic             interval_long,
@@ -31,12 +31,21 @@
   logic                  scan_enable;
   logic [3:0]            wrapped_sticky;
   logic [3:0]            wrapped_set;
+  logic [1:0]            long_scan_set;
+  logic [1:0]            long_scan_wrapped;
   logic [3:0][15:0]      limit;
   logic [3:0]            overflow;
   logic [3:0]            full_scale;
   logic                  read_valid;
   logic                  read_is_long;
   logic [8:0]            read_word;
+  logic                  access_valid;
+  logic                  access_long;
+  logic [8:0]            access_word;
+  logic                  capture_valid;
+  logic                  capture_long;
+  logic [8:0]            capture_word;
+  logic [127:0]          short_hold;
   logic                  data_valid;
   logic                  data_long;
   logic [8:0]            data_word;
@@ -82,13 +91,18 @@
   logic                  long_full_scale;
 
   // Collect wrapped increments per image until its boundary
+  // A long pixel reaches full scale only when a scan adds the short image in. Those of a long boundary's
+  // own scan belong to the ending interval, so they go to its result and not to the next interval's flag.
   always_comb begin
     wrapped_set = '0;
+    long_scan_set = '0;
     for (int k = 0; k < 4; k++) begin
       wrapped_set[0] = wrapped_set[0] | short_wrapped[2*k];
       wrapped_set[1] = wrapped_set[1] | short_wrapped[2*k+1];
-      wrapped_set[2] = wrapped_set[2] | long_wrapped[2*k];
-      wrapped_set[3] = wrapped_set[3] | long_wrapped[2*k+1];
+      wrapped_set[2] = wrapped_set[2] | (long_wrapped[2*k] & ~data_long);
+      wrapped_set[3] = wrapped_set[3] | (long_wrapped[2*k+1] & ~data_long);
+      long_scan_set[0] = long_scan_set[0] | (long_wrapped[2*k] & data_long);
+      long_scan_set[1] = long_scan_set[1] | (long_wrapped[2*k+1] & data_long);
     end
   end
 
@@ -107,7 +121,8 @@
   end
 
   // Run the scan clock from the first read to the last result
-  assign scan_enable = scan_read | read_valid | data_valid | pair_valid | quad_valid | word_valid | long_pending | result_valid;
+  assign scan_enable = scan_read | read_valid | access_valid | capture_valid | data_valid | pair_valid | quad_valid |
+                       word_valid | long_pending | result_valid;
 
   ibt_clock_gate u_clock_gate (
     .clk       (clk),
@@ -133,12 +148,18 @@
     end
   end
 
-  // Align the word address and the band's thresholds with the lane capture
+  // Align the word address and the band's thresholds with the long lanes' sums, four cycles after the read
   always_ff @(posedge scan_clk or negedge rst_n) begin
     if (!rst_n) begin
       read_valid <= 1'b0;
       read_is_long <= 1'b0;
       read_word <= '0;
+      access_valid <= 1'b0;
+      access_long <= 1'b0;
+      access_word <= '0;
+      capture_valid <= 1'b0;
+      capture_long <= 1'b0;
+      capture_word <= '0;
       data_valid <= 1'b0;
       data_long <= 1'b0;
       data_word <= '0;
@@ -146,22 +167,48 @@
       data_overflow <= '0;
     end else begin
       read_valid <= scan_read;
-      read_is_long <= read_long;
+      read_is_long <= scan_long;
       read_word <= read_address;
-      data_valid <= read_valid;
-      data_long <= read_is_long;
-      data_word <= read_word;
+      access_valid <= read_valid;
+      access_long <= read_is_long;
+      access_word <= read_word;
+      capture_valid <= access_valid;
+      capture_long <= access_long;
+      capture_word <= access_word;
+      data_valid <= capture_valid;
+      data_long <= capture_long;
+      data_word <= capture_word;
       for (int m = 0; m < 2; m++) begin
-        data_limit[m] <= limit[2*m + int'(read_word[8])];
-        data_overflow[m] <= overflow[2*m + int'(read_word[8])];
+        data_limit[m] <= limit[2*m + int'(capture_word[8])];
+        data_overflow[m] <= overflow[2*m + int'(capture_word[8])];
       end
     end
   end
 
+  // Hold the short words a cycle, while the long lanes add them in
+  always_ff @(posedge scan_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      short_hold <= '0;
+    end else begin
+      short_hold <= short_pixels;
+    end
+  end
+
+  // Keep the full-scale sums of a long boundary's scan for its result
+  always_ff @(posedge scan_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      long_scan_wrapped <= '0;
+    end else if (interval_start) begin
+      long_scan_wrapped <= '0;
+    end else begin
+      long_scan_wrapped <= long_scan_wrapped | long_scan_set;
+    end
+  end
+
   // Compare each pixel with its threshold and pick the larger of each pair
   always_comb begin
     for (int j = 0; j < 8; j++) begin
-      pixel[0][j] = short_pixels[16*j +: 16];
+      pixel[0][j] = short_hold[16*j +: 16];
       pixel[1][j] = long_pixels[16*j +: 16];
     end
   end
@@ -349,7 +396,7 @@
       long_peak <= peak_next[1];
       long_peak_x <= peak_x_next[1];
       long_peak_y <= peak_y_next[1];
-      long_full_scale <= full_scale[2 + int'(word_word[8])];
+      long_full_scale <= full_scale[2 + int'(word_word[8])] | long_scan_wrapped[int'(word_word[8])];
     end else begin
       long_pending <= 1'b0;
     end
--- a/rtl/ibt_regs.sv
+++ b/rtl/ibt_regs.sv
@@ -57,7 +57,7 @@
   localparam logic [7:0]  ADDRESS_DISCARDED = 8'h11;
   localparam logic [7:0]  ADDRESS_IDLE_DROPPED = 8'h12;
   localparam logic [7:0]  ADDRESS_REPORTS_DROPPED = 8'h13;
-  localparam logic [31:0] ID_VALUE = 32'h4942_5401;
+  localparam logic [31:0] ID_VALUE = 32'h4942_5420;
   localparam logic [1:0]  MASK_READ = 2'b01;
   localparam logic [1:0]  MASK_WRITE = 2'b10;
 
--- a/rtl/ibt_sweep_ctrl.sv
+++ b/rtl/ibt_sweep_ctrl.sv
@@ -18,7 +18,9 @@
   output logic        read_long,
   output logic [8:0]  read_address,
   output logic        clear_data,
+  output logic        long_zero,
   output logic        scan_read,
+  output logic        scan_long_read,
   output logic        fetch_valid,
   output logic [5:0]  fetch_row,
   output logic [5:0]  fetch_column,
@@ -55,6 +57,7 @@
   logic        scan_long;
   logic        tail_first;
   logic        tail_second;
+  logic        tail_third;
   logic        tail_empty;
   logic        next_valid;
   logic        next_band;
@@ -80,17 +83,22 @@
   end
 
   // Decode the command of this cycle from the state
+  // Sweeps update the short images alone; every scan adds each short word into its long word, which a
+  // long boundary's scan then reads out and clears
   assign read_short = (state != IDLE);
-  assign read_long = (state == CLEAR) | (state == SWEEP) | ((state == SCAN) & scan_long);
+  assign read_long = (state == CLEAR) | (state == SCAN);
   assign read_address = counter;
   assign clear_data = (state != SWEEP);
+  assign long_zero = (state == CLEAR) | ((state == SCAN) & scan_long);
   assign scan_read = (state == SCAN);
+  assign scan_long_read = (state == SCAN) & scan_long;
   assign clearing = (state == CLEAR);
 
   // Merge ticks into one pending boundary
   assign pending = boundary_pending | tick;
   assign pending_is_long = pending_long | tick_long;
-  assign tail_empty = ~tail_first & ~tail_second;
+  // Hand the banks to a scan once the lanes reach their last write-back, four cycles after the last step
+  assign tail_empty = ~tail_first & ~tail_second & ~tail_third;
   assign idle = (state == IDLE) & ~next_valid & tail_empty & ~pending;
 
   // Take the queue head when the next-event slot is free
@@ -175,6 +183,7 @@
       scan_long <= 1'b0;
       tail_first <= 1'b0;
       tail_second <= 1'b0;
+      tail_third <= 1'b0;
     end else begin
       state <= state_next;
       counter <= counter_next;
@@ -182,6 +191,7 @@
       prefetched <= prefetched_next;
       tail_first <= read_short;
       tail_second <= tail_first;
+      tail_third <= tail_second;
       if (start_scan) begin
         scan_long <= pending_is_long;
       end
--- a/rtl/ibt_update_lane.sv
+++ b/rtl/ibt_update_lane.sv
@@ -1,4 +1,4 @@
-// Image update lane
+// Short image update lane
 
 module ibt_update_lane (
   input  logic        clk,
@@ -14,9 +14,14 @@
 
   logic        lane_clk;
   logic        lane_enable;
+  logic        request_valid;
+  logic [8:0]  request_address;
+  logic        request_clear;
+  logic        access;
   logic        issue_valid;
   logic [8:0]  issue_address;
   logic        issue_clear;
+  logic [1:0]  issue_mask;
   logic        capture_valid;
   logic [8:0]  capture_address;
   logic        capture_clear;
@@ -30,8 +35,8 @@
   logic        carry_low;
   logic        carry_high;
 
-  // Run the lane clock from the command through the write-back
-  assign lane_enable = read_enable | issue_valid | capture_valid | write_enable;
+  // Run the lane clock from the command through the write-back, four cycles after the last step
+  assign lane_enable = read_enable | request_valid | issue_valid | capture_valid | write_enable;
 
   ibt_clock_gate u_clock_gate (
     .clk       (clk),
@@ -40,16 +45,34 @@
     .gated_clk (lane_clk)
   );
 
+  // Hold each command for a cycle, until its mask bits arrive
+  always_ff @(posedge lane_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      request_valid <= 1'b0;
+      request_address <= '0;
+      request_clear <= 1'b0;
+    end else begin
+      request_valid <= read_enable;
+      request_address <= read_address;
+      request_clear <= clear_data;
+    end
+  end
+
+  // Access the bank at every step
+  assign access = request_valid;
+
   // Follow the read issued at the bank
   always_ff @(posedge lane_clk or negedge rst_n) begin
     if (!rst_n) begin
       issue_valid <= 1'b0;
       issue_address <= '0;
       issue_clear <= 1'b0;
+      issue_mask <= '0;
     end else begin
-      issue_valid <= read_enable;
-      issue_address <= read_address;
-      issue_clear <= clear_data;
+      issue_valid <= access;
+      issue_address <= request_address;
+      issue_clear <= request_clear;
+      issue_mask <= mask_bits;
     end
   end
 
@@ -72,7 +95,7 @@
       capture_valid <= issue_valid;
       capture_address <= issue_address;
       capture_clear <= issue_clear;
-      capture_mask <= mask_bits;
+      capture_mask <= issue_mask;
     end
   end
 
@@ -103,8 +126,8 @@
   ibt_bank_ram u_bank (
     .clk           (clk),
     .scan_en       (scan_en),
-    .read_enable   (read_enable),
-    .read_address  (read_address),
+    .read_enable   (access),
+    .read_address  (request_address),
     .read_data     (read_data),
     .write_enable  (write_enable),
     .write_address (write_address),
