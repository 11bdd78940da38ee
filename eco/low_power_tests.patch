--- /dev/null
+++ b/tb/ibt_low_power_tb.sv
@@ -0,0 +1,132 @@
+// Hortensia-IBT testbench with image bank monitors
+
+module ibt_low_power_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import ibt_tb_pkg::*;
+
+  ibt_tb bench ();
+
+  // Watch the enables of every image bank
+  bind RM_IHPSG13_2P_512x32_c2_bm_bist ibt_bank_checks bank_checks (
+    .clk(A_CLK),
+    .a_men(A_MEN),
+    .a_wen(A_WEN),
+    .a_ren(A_REN),
+    .a_address(A_ADDR),
+    .b_men(B_MEN),
+    .b_wen(B_WEN),
+    .b_ren(B_REN),
+    .b_address(B_ADDR)
+  );
+
+  // Arm the bank checks from the third edge of the first core reset on, as the port monitor does
+  initial begin
+    int low_edges = 0;
+    bank_checks_bound = 1;
+    while (low_edges < 2) begin
+      @(posedge bench.ports.clk);
+      if (bench.ports.rst_n === 1'b0)
+        low_edges++;
+    end
+    #1;
+    bank_checks_armed = 1;
+  end
+
+endmodule
+
+// Image bank pin checks
+module ibt_bank_checks (
+  input logic       clk,
+  input logic       a_men,
+  input logic       a_wen,
+  input logic       a_ren,
+  input logic [8:0] a_address,
+  input logic       b_men,
+  input logic       b_wen,
+  input logic       b_ren,
+  input logic [8:0] b_address
+);
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import ibt_tb_pkg::*;
+
+  localparam int UNKNOWN = 0;
+  localparam int IDLE_A = 1;
+  localparam int READ_A = 2;
+  localparam int IDLE_B = 3;
+  localparam int WRITE_B = 4;
+  localparam int SHIFT = 5;
+
+  int bank = -1;
+  int kind_errors [6] = '{default: 0};
+
+  // Count every error, and print the first two of each kind in each bank whatever came before
+  function automatic void pin_error(int kind, string message);
+    bank_pin_errors[bank]++;
+    kind_errors[kind]++;
+    error_count++;
+    if (kind_errors[kind] <= 2)
+      $display("ERROR at %0.3f us: bank %s: %s", $realtime / 1000.0, bank_name(bank), message);
+  endfunction
+
+  // Tell the bank by the lane in the instance path, which a flattened netlist keeps in its names
+  initial begin
+    string path;
+    path = $sformatf("%m");
+    for (int i = 0; i + 9 <= path.len(); i++)
+      if (path.substr(i, i + 6) == "u_lane_" && (path[i + 7] == "s" || path[i + 7] == "l")
+          && path[i + 8] >= "0" && path[i + 8] <= "3")
+        bank = (path[i + 7] == "l" ? 4 : 0) + (path[i + 8] - "0");
+    if (bank < 0)
+      tb_error($sformatf("bank monitor %s names no lane", path));
+    else
+      bank_monitors[bank]++;
+  end
+
+  // Judge the enables at each edge once the first core reset has acted, and count the accesses. An idle
+  // port holds MEN, WEN and REN all low, port A only reads and port B only writes.
+  always @(posedge clk) begin
+    if (bank >= 0 && bank_checks_armed) begin
+      bank_edges[bank]++;
+      if ($isunknown({a_men, a_wen, a_ren, b_men, b_wen, b_ren})) begin
+        pin_error(UNKNOWN, $sformatf("unknown enable, port A MEN %b WEN %b REN %b, port B MEN %b WEN %b REN %b", a_men,
+                                     a_wen, a_ren, b_men, b_wen, b_ren));
+      end
+      else begin
+        if (!a_men && (a_wen || a_ren))
+          pin_error(IDLE_A, $sformatf("port A idle with WEN %b and REN %b", a_wen, a_ren));
+        if (a_men && (a_wen || !a_ren))
+          pin_error(READ_A, $sformatf("port A accessed with WEN %b and REN %b, not a read", a_wen, a_ren));
+        if (!b_men && (b_wen || b_ren))
+          pin_error(IDLE_B, $sformatf("port B idle with WEN %b and REN %b", b_wen, b_ren));
+        if (b_men && (!b_wen || b_ren))
+          pin_error(WRITE_B, $sformatf("port B accessed with WEN %b and REN %b, not a write", b_wen, b_ren));
+        if (bank_shift) begin
+          bank_shift_edges[bank]++;
+          if (a_men || a_wen || a_ren || b_men || b_wen || b_ren)
+            pin_error(SHIFT, $sformatf("enable high in shift, A MEN %b WEN %b REN %b, B MEN %b WEN %b REN %b", a_men,
+                                       a_wen, a_ren, b_men, b_wen, b_ren));
+        end
+        if (a_men) begin
+          bank_reads[bank]++;
+          bank_last_read[bank] = $realtime;
+          if ($isunknown(a_address))
+            pin_error(UNKNOWN, $sformatf("port A read at unknown address %b", a_address));
+          else
+            bank_read_at[bank][a_address]++;
+        end
+        if (b_men) begin
+          bank_writes[bank]++;
+          if ($isunknown(b_address))
+            pin_error(UNKNOWN, $sformatf("port B write at unknown address %b", b_address));
+          else
+            bank_write_at[bank][b_address]++;
+        end
+      end
+    end
+  end
+
+endmodule
--- a/tb/ibt_tb.sv
+++ b/tb/ibt_tb.sv
@@ -34,7 +34,7 @@
     .ring_out_valid(ports.ring_out_valid),
     .ring_out_start(ports.ring_out_start),
     .ring_out_data(ports.ring_out_data),
-    .scan_en(1'b0),
+    .scan_en(ports.scan_en),
     .test_mode(ports.test_mode),
     .scan_in(8'h00),
     .scan_out(ports.scan_out)
@@ -65,6 +65,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("watchdog_us=%f", watchdog_us));
+    void'($value$plusargs("print_errors=%d", error_print_limit));
   end
 
   // Generate clk, split so that the period holds to the picosecond
@@ -114,11 +115,13 @@
     ports.ring_in_valid = 1'b0;
     ports.ring_in_start = 1'b0;
     ports.ring_in_data = 16'h0;
+    ports.scan_en = 1'b0;
     ports.test_mode = 1'b0;
 
     tests = new(ports, test_name, period_ns, seed);
     tests.start();
     tests.run();
+    check_bank_monitors();
     if (error_count == 0) begin
       $display("BENCH PASS");
     end
--- a/tb/ibt_tb_bench.sv
+++ b/tb/ibt_tb_bench.sv
@@ -40,6 +40,8 @@
     longint rate_last_cycle;
     int rate_events;
     bit core_reset_pending;
+    bit reports_ignored;
+    int reports_discarded;
 
     // Model vectors
     bit vector_mode;
@@ -79,6 +81,8 @@
       measure_rate = 0;
       rate_events = 0;
       core_reset_pending = 0;
+      reports_ignored = 0;
+      reports_discarded = 0;
       vector_mode = 0;
       vector_case = "";
       ring_lock = 0;
@@ -237,7 +241,12 @@
           report_offered = 1;
           report_offer_cycle = cycle - 1;
         end
-        if (ports.rpt_valid === 1'b1 && ports.rpt_ready === 1'b1) begin
+        // Reports of scan shift and of the cycles until the next core reset are taken unchecked
+        if (ports.rpt_valid === 1'b1 && ports.rpt_ready === 1'b1 && reports_ignored) begin
+          reports_discarded++;
+          report_offered = 0;
+        end
+        else if (ports.rpt_valid === 1'b1 && ports.rpt_ready === 1'b1) begin
           ibt_slot slot;
           void'(model.check_report(ports.rpt_data, slot));
           reports_seen++;
--- a/tb/ibt_tb_pkg.sv
+++ b/tb/ibt_tb_pkg.sv
@@ -25,7 +25,7 @@
   localparam bit [7:0] REG_REPORTS_DROPPED = 8'h13;
   localparam int REG_COUNT = 20;
 
-  localparam bit [31:0] ID_VALUE = 32'h4942_5401;
+  localparam bit [31:0] ID_VALUE = 32'h4942_5420;
   localparam bit [5:0] RING_NODE = 6'd1;
   localparam int WINDOW = 32;
 
@@ -38,6 +38,7 @@
   // Status bits
   localparam int STATUS_CORE_RESET = 0;
   localparam int STATUS_CONFIG_BUSY = 1;
+  localparam int STATUS_IDLE = 9;
   localparam int STATUS_IMAGING = 10;
   localparam int MASK_BUSY = 0;
   localparam int MASK_DONE = 1;
@@ -73,6 +74,54 @@
       tb_error(message);
   endfunction
 
+  // Image bank pins seen by the bank monitors: bank 0 to 3 short, 4 to 7 long
+  localparam int BANK_WORDS = 512;
+
+  bit bank_checks_bound = 0;
+  bit bank_checks_armed = 0;
+  bit bank_shift = 0;
+  int bank_monitors [8] = '{default: 0};
+  longint bank_edges [8] = '{default: 0};
+  longint bank_shift_edges [8] = '{default: 0};
+  longint bank_pin_errors [8] = '{default: 0};
+  longint bank_reads [8] = '{default: 0};
+  longint bank_writes [8] = '{default: 0};
+  realtime bank_last_read [8] = '{default: 0.0};
+  int bank_read_at [8][BANK_WORDS] = '{default: '{default: 0}};
+  int bank_write_at [8][BANK_WORDS] = '{default: '{default: 0}};
+
+  function automatic string bank_name(int bank);
+    return $sformatf("%s%0d", bank < 4 ? "S" : "L", bank % 4);
+  endfunction
+
+  // Accesses of every bank word up to now
+  class ibt_bank_tally;
+    longint reads [8];
+    longint writes [8];
+    int read_at [8][BANK_WORDS];
+    int write_at [8][BANK_WORDS];
+
+    function new();
+      reads = bank_reads;
+      writes = bank_writes;
+      read_at = bank_read_at;
+      write_at = bank_write_at;
+    endfunction
+  endclass
+
+  // Every bank has exactly one monitor, and each has judged its pins
+  function automatic void check_bank_monitors();
+    if (!bank_checks_bound)
+      return;
+    for (int bank = 0; bank < 8; bank++) begin
+      tb_check(bank_monitors[bank] == 1, $sformatf("bank %s has %0d pin monitors, expected 1", bank_name(bank),
+                                                   bank_monitors[bank]));
+      tb_check(bank_edges[bank] != 0, $sformatf("the pin monitor of bank %s judged no clock edge", bank_name(bank)));
+      if (bank_pin_errors[bank] != 0)
+        $display("bank %s: %0d pin errors in %0d edges", bank_name(bank), bank_pin_errors[bank], bank_edges[bank]);
+    end
+  endfunction
+
   // Register access and reset values
   function automatic bit [31:0] reset_value(bit [7:0] address);
     case (address)
--- a/tb/ibt_tb_ports.sv
+++ b/tb/ibt_tb_ports.sv
@@ -19,6 +19,7 @@
   logic ring_out_valid;
   logic ring_out_start;
   logic [15:0] ring_out_data;
+  logic scan_en;
   logic test_mode;
   logic [7:0] scan_out;
 endinterface
--- a/tb/ibt_tb_tests.sv
+++ b/tb/ibt_tb_tests.sv
@@ -830,6 +830,85 @@
     endtask
 
     // Disable imaging during a sweep and load a mask row at once
+    // Status order (interface description, Mask access): with the enable clear, the core starts a waiting
+    // access in its first idle cycle, ahead of any status transfer, so no status transfer reports the core
+    // idle while the access waits. A mask read waits behind a short boundary's scan, and a SNAPSHOT written
+    // during the scan makes a status transfer fall due near the scan's end. STATUS and MASK_STATUS are then
+    // read in turn: once a STATUS read counts the boundary and shows the core idle, the MASK_STATUS read
+    // after it must show the access done. The SNAPSHOT's place and the first read's place are swept over
+    // ring cycles, since a transfer's answer reaches the ring registers only on its own ring edge.
+    task mask_status_order();
+      bit [31:0] status;
+      int row = random_below(64);
+      int checked = 0;
+      progress("status order: a mask read waiting behind a boundary scan, SNAPSHOT written near the scan's end");
+      set_control(32'h0);
+      settle();
+      write_register(REG_MASK_ROW, 32'(row));
+      for (int gap = 36; gap <= 48; gap++)
+        for (int offset = 0; offset < 8; offset++) begin
+          bit [63:0] frames [$];
+          bit [15:0] boundaries;
+          int first_poll;
+          bit done;
+          read_register(REG_STATUS, status);
+          boundaries = status[31:16] + 16'd1;
+          frames.push_back(frame(CMD_WRITE, RING_NODE, REG_MASK_COMMAND, 32'h1));
+          frames.push_back(frame(CMD_WRITE, RING_NODE, REG_SNAPSHOT, 32'(random64())));
+          first_poll = frames.size();
+          for (int p = 0; p < 10; p++) begin
+            frames.push_back(frame(CMD_READ, RING_NODE, REG_STATUS, 32'(random64())));
+            frames.push_back(frame(CMD_READ, RING_NODE, REG_MASK_STATUS, 32'(random64())));
+          end
+          take_ring();
+          ring_received.delete();
+          tick(0);
+          foreach (frames[f]) begin
+            if (f == 1)
+              repeat (gap) ring_drive(1'b0, 1'b0, 16'h0);
+            if (f == first_poll)
+              repeat (offset) ring_drive(1'b0, 1'b0, 16'h0);
+            for (int w = 0; w < 4; w++)
+              ring_drive(1'b1, w == 0, frames[f][63 - 16 * w -: 16]);
+          end
+          ring_drive(1'b0, 1'b0, 16'h0);
+          @(posedge ports.ring_clk);
+          #1;
+          ring_lock = 0;
+          if (ring_received.size() != 4 * frames.size()) begin
+            tb_error($sformatf("status order, gap %0d offset %0d: %0d ring words came back for %0d frames", gap,
+                               offset, ring_received.size(), frames.size()));
+            return;
+          end
+          tb_check(ring_received[3][15] && !ring_received[3][14],
+                   $sformatf("status order, gap %0d offset %0d: the mask read was not accepted", gap, offset));
+          tb_check(ring_received[7][15] && !ring_received[7][14],
+                   $sformatf("status order, gap %0d offset %0d: the SNAPSHOT write was not accepted", gap, offset));
+          done = 0;
+          for (int f = first_poll; f < frames.size(); f += 2) begin
+            bit [31:0] copied = {ring_received[4 * f + 1][15:0], ring_received[4 * f + 2][15:0]};
+            bit [31:0] mask_status = {ring_received[4 * f + 5][15:0], ring_received[4 * f + 6][15:0]};
+            if (copied[31:16] == boundaries && copied[STATUS_IDLE]) begin
+              string where = $sformatf("status order, gap %0d offset %0d, read %0d", gap, offset, (f - first_poll) / 2);
+              checked++;
+              tb_check(!mask_status[MASK_BUSY], {where, ": STATUS counted the boundary with the core idle, and the ",
+                                                 "MASK_STATUS read after it showed the waiting read busy"});
+            end
+            done = mask_status[2:0] == 3'b010;
+          end
+          tb_check(done, $sformatf("status order, gap %0d offset %0d: the mask read was not done by the last read",
+                                   gap, offset));
+          wait_reports();
+        end
+      shadow[REG_MASK_DATA_HIGH] = model.mask_now[row][63:32];
+      shadow[REG_MASK_DATA_LOW] = model.mask_now[row][31:0];
+      mask_busy = 0;
+      tb_check(checked >= 13 * 8, $sformatf("status order: only %0d STATUS reads showed the boundary with the core idle",
+                                            checked));
+      progress($sformatf("status order: %0d STATUS reads counted the boundary with the core idle", checked));
+      set_control(32'h1);
+    endtask
+
     task test_mask_access();
       bit [63:0] frames [$];
       bit [63:0] replies [$];
@@ -922,6 +1001,7 @@
         model.resolve_unsure();
         set_control(32'h1);
       end
+      mask_status_order();
       send_events_of_band(3, 0);
       send_events_of_band(3, 1);
       boundary(1);
@@ -1218,6 +1298,403 @@
       tb_check(cases != 0, "tb/vector_cases.txt names no case");
     endtask
 
+    // Bank accesses counted against the mask
+    int bank_expected [8][BANK_WORDS];
+    ibt_bank_tally bank_before;
+
+    // Fail a low-power test that runs without the bank monitors
+    function bit bank_monitors_bound();
+      if (!bank_checks_bound)
+        tb_error("the low-power tests need the bench ibt_low_power_tb, which binds the bank monitors");
+      return bank_checks_bound;
+    endfunction
+
+    // Count accesses from now on, expecting none yet
+    function void tally_start();
+      bank_before = new();
+      foreach (bank_expected[bank, word])
+        bank_expected[bank][word] = 0;
+    endfunction
+
+    // One read and one write of every word of every bank, as in the clear after reset and in each scan
+    function void expect_every_word();
+      foreach (bank_expected[bank, word])
+        bank_expected[bank][word]++;
+    endfunction
+
+    // One read and one write of each short-bank word of the event's band whose two mask bits are not both zero
+    function void expect_sweep(bit [31:0] word, int band);
+      int column = word[31:26];
+      int row = word[25:21];
+      for (int y = 0; y < 32; y++) begin
+        bit [63:0] mask_row = model.mask_now[32 * band + (y + row) % 32];
+        bit [63:0] rotated = column == 0 ? mask_row : (mask_row >> column) | (mask_row << (64 - column));
+        for (int step = 0; step < 8; step++)
+          for (int lane = 0; lane < 4; lane++)
+            if (rotated[8 * step + 2 * lane +: 2] != 2'b00)
+              bank_expected[lane][256 * band + 8 * y + step]++;
+      end
+    endfunction
+
+    // Compare the reads and writes of every bank word since tally_start with the expected ones, then restart
+    function void tally_check(string where);
+      ibt_bank_tally now = new();
+      string counts = "";
+      for (int bank = 0; bank < 8; bank++) begin
+        int wrong = 0;
+        int expected_total = 0;
+        for (int word = 0; word < BANK_WORDS; word++) begin
+          int reads = now.read_at[bank][word] - bank_before.read_at[bank][word];
+          int writes = now.write_at[bank][word] - bank_before.write_at[bank][word];
+          expected_total += bank_expected[bank][word];
+          if (reads != bank_expected[bank][word] || writes != bank_expected[bank][word]) begin
+            wrong++;
+            if (wrong <= 4)
+              tb_error($sformatf("%s: bank %s word %0d read %0d and written %0d times, expected %0d of each", where,
+                                 bank_name(bank), word, reads, writes, bank_expected[bank][word]));
+          end
+        end
+        if (wrong > 4)
+          tb_error($sformatf("%s: bank %s has %0d more words with wrong accesses", where, bank_name(bank), wrong - 4));
+        counts = {counts, $sformatf(" %s %0d/%0d", bank_name(bank), now.reads[bank] - bank_before.reads[bank],
+                                    expected_total)};
+      end
+      progress($sformatf("%s, reads/expected:%s", where, counts));
+      tally_start();
+    endfunction
+
+    // Reset both domains and check that the clear after reset takes every word of every bank once
+    task lp_bring_up();
+      fork
+        begin
+          @(posedge ports.rst_n);
+          tally_start();
+        end
+      join_none
+      bring_up();
+      expect_every_word();
+      tally_check("clear after reset");
+    endtask
+
+    // Mask with rows 4 and 5 of each band open, row 9 closed and the others about a quarter open, so that
+    // a sweep has gated steps in every lane and its first and last steps can be made open in all lanes
+    task lp_load_mask();
+      progress("loading the mask: rows 4 and 5 of each band open, row 9 closed, the others a quarter open");
+      for (int row = 0; row < 64; row++)
+        case (row % 32)
+          4, 5: mask_write(row, '1);
+          9: mask_write(row, '0);
+          default: mask_write(row, random64() & random64());
+        endcase
+    endtask
+
+    function bit [31:0] band_event(int band, int column, int row);
+      return event_word(column, row, band ? random_range(2048, 4095) : random_range(0, 2047));
+    endfunction
+
+    // Return at the clk edge that takes the queued event
+    task wait_taken(bit [31:0] word);
+      int guard = 0;
+      do begin
+        @(posedge ports.clk);
+        guard++;
+      end while (!(ports.evt_valid === 1'b1 && ports.evt_ready === 1'b1 && ports.evt_data === word) && guard < 5000);
+      tb_check(guard < 5000, "an event was not taken within 5,000 cycles");
+    endtask
+
+    // One event alone: its sweep, idle cycles with no bank access at all, then a boundary
+    task isolated_event(int band, int column, int row, int idle_cycles);
+      bit [31:0] word = band_event(band, column, row);
+      progress($sformatf("isolated event in band %0d at column %0d row %0d", band, column, row));
+      send_event(word);
+      drain_events();
+      settle();
+      wait_cycles(16);
+      expect_sweep(word, band);
+      tally_check("sweep of the isolated event");
+      wait_cycles(idle_cycles);
+      tally_check($sformatf("%0d idle cycles after the sweep", idle_cycles));
+    endtask
+
+    task isolated_boundary(bit is_long);
+      tick(is_long);
+      wait_reports();
+      wait_cycles(32);
+      expect_every_word();
+      if (is_long)
+        tally_check("scan of a long boundary");
+      else
+        tally_check("scan of a short boundary");
+    endtask
+
+    // Isolated events followed by idle cycles, then boundaries, against the model and the mask
+    task test_lp_isolated();
+      int idle_cycles = 1000;
+      if (!bank_monitors_bound())
+        return;
+      lp_bring_up();
+      lp_load_mask();
+      set_control(32'h1);
+      tally_check("mask load and configuration");
+
+      isolated_event(0, 0, 5, idle_cycles);
+      isolated_boundary(0);
+      isolated_event(1, 63, 6, idle_cycles);
+      isolated_boundary(1);
+
+      progress("two isolated events of band 0 with an open last step in one short interval");
+      isolated_event(0, random_below(64), 6, idle_cycles);
+      isolated_event(0, random_below(64), 6, idle_cycles);
+      isolated_boundary(0);
+
+      progress("isolated events of both bands in one long interval");
+      isolated_event(1, random_below(64), random_below(32), idle_cycles);
+      isolated_event(0, random_below(64), random_below(32), idle_cycles);
+      isolated_event(1, random_below(64), 5, idle_cycles);
+      isolated_boundary(1);
+
+      finish_test();
+      tally_check("idle to the end of the test");
+    endtask
+
+    // Ticks registered in each of the last cycles of a sweep and just after it
+    task test_lp_sweep_ticks();
+      int first_offset = -12;
+      int last_offset = 4;
+      realtime taken_time;
+      int first_read;
+      int last_read;
+      bit [31:0] word;
+      bit [31:0] second;
+      realtime tick_time;
+      string where;
+      void'($value$plusargs("first_offset=%d", first_offset));
+      void'($value$plusargs("last_offset=%d", last_offset));
+      if (!bank_monitors_bound())
+        return;
+      lp_bring_up();
+      lp_load_mask();
+      set_control(32'hF1);
+      tally_check("mask load and configuration");
+
+      // Measure the sweep's reads from the edge that takes the event, with its first and last steps open
+      word = band_event(0, 0, 5);
+      expect_sweep(word, 0);
+      send_event(word);
+      wait_taken(word);
+      taken_time = $realtime;
+      #1;
+      first_read = -1;
+      for (int edge_count = 1; edge_count <= 400; edge_count++) begin
+        @(posedge ports.clk);
+        #1;
+        if (first_read < 0 && bank_reads[0] + bank_reads[1] + bank_reads[2] + bank_reads[3]
+            != bank_before.reads[0] + bank_before.reads[1] + bank_before.reads[2] + bank_before.reads[3])
+          first_read = edge_count;
+      end
+      last_read = int'((bank_last_read[0] - taken_time) / period_ns + 0.5);
+      progress($sformatf("the sweep's short-bank reads run from %0d to %0d edges after the edge that takes the event",
+                         first_read, last_read));
+      tb_check(first_read > 0 && last_read == first_read + 255,
+               $sformatf("a sweep with open first and last steps reads from edge %0d to %0d, not 256 edges in a row",
+                         first_read, last_read));
+      tally_check("sweep of the measured event");
+      boundary(0);
+      wait_cycles(32);
+      expect_every_word();
+      tally_check("scan after the measured sweep");
+
+      // Tick registered at the given edge relative to the sweep's last read, with one event or two in a row
+      for (int offset = first_offset; offset <= last_offset; offset++)
+        for (int trial = 0; trial < 3; trial++) begin
+          bit is_long = trial == 1 || (trial == 2 && offset % 2 == 0);
+          bit two_events = trial == 2;
+          word = band_event(random_below(2), random_below(64), trial == 0 ? 6 : random_below(32));
+          second = band_event(random_below(2), random_below(64), random_below(32));
+          expect_sweep(word, word[20:9] >= 2048);
+          send_event(word);
+          if (two_events) begin
+            expect_sweep(second, second[20:9] >= 2048);
+            send_event(second);
+          end
+          wait_taken(word);
+          repeat (last_read + offset - 2)
+            @(posedge ports.clk);
+          tick(is_long);
+          wait_reports();
+          expect_every_word();
+          if (two_events) begin
+            boundary(!is_long);
+            expect_every_word();
+          end
+          settle();
+          wait_cycles(32);
+          if (offset < 0)
+            where = $sformatf("tick %0d edges before the sweep's last read", -offset);
+          else
+            where = $sformatf("tick %0d edges after the sweep's last read", offset);
+          if (is_long)
+            where = {"long ", where};
+          else
+            where = {"short ", where};
+          if (two_events)
+            where = {where, ", a second event waiting"};
+          tally_check(where);
+        end
+
+      // Measure the scan's last long-bank read from the edge that registers its tick
+      progress("a second tick in each of the last cycles of a scan");
+      word = band_event(1, random_below(64), random_below(32));
+      expect_sweep(word, 1);
+      send_event(word);
+      settle();
+      tick(0);
+      tick_time = $realtime - 1.0;
+      wait_reports();
+      wait_cycles(32);
+      last_read = int'((bank_last_read[4] - tick_time) / period_ns + 0.5);
+      progress($sformatf("the scan's last long-bank read is %0d edges after the edge that registers its tick",
+                         last_read));
+      expect_every_word();
+      tally_check("sweep and scan of the measured boundary");
+
+      // Second tick registered at the given edge relative to the first scan's last read
+      for (int offset = first_offset; offset <= last_offset; offset++)
+        for (int trial = 0; trial < 2; trial++) begin
+          word = band_event(random_below(2), random_below(64), random_below(32));
+          second = band_event(random_below(2), random_below(64), random_below(32));
+          expect_sweep(word, word[20:9] >= 2048);
+          send_event(word);
+          settle();
+          tick(trial == 1 && offset % 2 == 0);
+          if (trial == 1) begin
+            expect_sweep(second, second[20:9] >= 2048);
+            send_event(second);
+          end
+          repeat (last_read + offset - 2)
+            @(posedge ports.clk);
+          tick(trial == 0 || offset % 2 != 0);
+          wait_reports();
+          settle();
+          wait_cycles(32);
+          expect_every_word();
+          expect_every_word();
+          if (offset < 0)
+            where = $sformatf("second tick %0d edges before the scan's last read", -offset);
+          else
+            where = $sformatf("second tick %0d edges after the scan's last read", offset);
+          if (trial == 1)
+            where = {where, ", an event waiting"};
+          tally_check(where);
+        end
+      finish_test();
+      tally_check("idle to the end of the test");
+    endtask
+
+    // Enter scan shift with test_mode and scan_en high, reports taken unchecked
+    task enter_shift();
+      ready_mode = 0;
+      reports_ignored = 1;
+      @(posedge ports.clk);
+      #1;
+      ports.test_mode = 1'b1;
+      @(posedge ports.clk);
+      #1;
+      ports.scan_en = 1'b1;
+      bank_shift = 1;
+    endtask
+
+    // Reset both domains through the test-mode bypass, leave shift and bring the block up again
+    task leave_shift();
+      @(posedge ports.clk);
+      #1;
+      ports.rst_n = 1'b0;
+      ports.ring_rst_n = 1'b0;
+      wait_cycles(4);
+      #1;
+      bank_shift = 0;
+      ports.scan_en = 1'b0;
+      wait_cycles(4);
+      #1;
+      ports.test_mode = 1'b0;
+      event_queue.delete();
+      @(posedge ports.clk);
+      #2;
+      ports.evt_valid = 1'b0;
+      wait_cycles(4);
+      reports_ignored = 0;
+      lp_bring_up();
+    endtask
+
+    // Shift with the clocks running while sweeps and scans would run, then functional operation after a reset
+    task test_lp_shift();
+      longint shift_edges [8];
+      ibt_bank_tally recent;
+      if (!bank_monitors_bound())
+        return;
+      lp_bring_up();
+      lp_load_mask();
+      set_control(32'h1);
+      tally_check("mask load and configuration");
+      isolated_event(0, random_below(64), 6, 200);
+      isolated_boundary(0);
+
+      for (int episode = 0; episode < 2; episode++) begin
+        shift_edges = bank_shift_edges;
+        if (episode == 0) begin
+          progress("scan shift entered during a sweep, with two more events queued");
+          send_events_of_band(1, 0);
+          send_events_of_band(1, 1);
+          send_events_of_band(1, 0);
+          drain_events();
+          wait_cycles(40);
+        end
+        else begin
+          progress("scan shift entered during a scan");
+          send_events_of_band(2, 1);
+          settle();
+          tick(1);
+          wait_cycles(130);
+        end
+
+        // Short banks alone read in a sweep, long banks too in a scan
+        recent = new();
+        wait_cycles(20);
+        tb_check(bank_reads[0] + bank_reads[1] + bank_reads[2] + bank_reads[3]
+                 != recent.reads[0] + recent.reads[1] + recent.reads[2] + recent.reads[3],
+                 "no short bank was read in the 20 cycles before scan shift");
+        if (episode == 0)
+          tb_check(bank_reads[4] == recent.reads[4], "long bank L0 was read in the sweep before scan shift");
+        else
+          tb_check(bank_reads[4] != recent.reads[4], "long bank L0 was not read in the scan before scan shift");
+        enter_shift();
+        tally_start();
+        wait_cycles(200);
+        tick(episode == 0);
+        send_events_of_band(2, episode);
+        wait_cycles(200);
+        tick(0);
+        wait_cycles(200);
+        tally_check("scan shift");
+        for (int bank = 0; bank < 8; bank++)
+          tb_check(bank_shift_edges[bank] - shift_edges[bank] >= 600,
+                   $sformatf("bank %s judged %0d edges in scan shift, expected at least 600", bank_name(bank),
+                             bank_shift_edges[bank] - shift_edges[bank]));
+        progress($sformatf("%0d edges of scan shift judged, %0d reports taken unchecked",
+                           bank_shift_edges[0] - shift_edges[0], reports_discarded));
+        leave_shift();
+
+        progress("functional operation after the reset");
+        set_control(32'h1);
+        tally_check("configuration");
+        isolated_event(episode, random_below(64), random_below(32), 200);
+        isolated_event(1 - episode, random_below(64), 6, 200);
+        isolated_boundary(episode);
+      end
+      finish_test();
+      tally_check("idle to the end of the test");
+    endtask
+
     // Run the selected test
     task run();
       progress($sformatf("clk period %0.3f ns, ring_clk period %0.1f ns", period_ns, ring_period_ns));
@@ -1235,6 +1712,9 @@
         "science": test_significance();
         "vectors": test_vectors();
         "fullscale": run_vector_case("fullscale");
+        "lp_isolated": test_lp_isolated();
+        "lp_sweep_ticks": test_lp_sweep_ticks();
+        "lp_shift": test_lp_shift();
         default: tb_error($sformatf("unknown test %s", test_name));
       endcase
       wait_cycles(10);
