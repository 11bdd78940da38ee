// Hortensia-IBT testbench runs

package ibt_tb_tests_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import ibt_tb_pkg::*;
  import ibt_tb_bench_pkg::*;

  class ibt_tests extends ibt_bench;
    bit [95:0] stimulus [65536];
    bit [63:0] expected [65536];

    function new(virtual ibt_tb_ports ports, string test_name, real period_ns, longint unsigned seed);
      super.new(ports, test_name, period_ns, seed);
    endfunction

    // Sustained sweep rate with a saturated event port
    task test_workload();
      int interval = 16384;
      real seconds;
      int rate;
      void'($value$plusargs("interval=%d", interval));
      bring_up();
      load_full_mask();
      set_control(32'hF1);

      progress($sformatf("saturating the event port, a boundary every %0d cycles", interval));
      event_stream = 1;
      for (int i = 0; i < 6; i++) begin
        if (i == 2) begin
          wait_cycles(2000);
          measure_rate = 1;
          wait_cycles(interval - 2300);
          measure_rate = 0;
          wait_cycles(298);
        end
        else begin
          wait_cycles(interval);
        end
        tick(i == 3);
        progress($sformatf("boundary %0d, %0d events accepted, %0d reports checked", i, accepted_events,
                           model.reports_checked));
      end
      event_stream = 0;

      // Report the rate between two boundaries
      if (rate_events < 2) begin
        tb_error("no events were taken in the measurement window");
      end
      else begin
        seconds = (rate_last_time - rate_first_time) * 1.0e-9;
        rate = int'((rate_events - 1) / seconds);
        progress($sformatf("%0d events in %0d cycles between boundaries, %0.2f cycles an event", rate_events,
                           rate_last_cycle - rate_first_cycle,
                           real'(rate_last_cycle - rate_first_cycle) / (rate_events - 1)));
        $display("FIGURE events_per_s %0d", rate);
        tb_check(rate >= 468000, $sformatf("sweep rate %0d events/s is below 468,000", rate));
      end
      finish_test();
    endtask

    // Boundary tick to the last short-interval report, with no sweep in flight
    task test_latency();
      bring_up();
      load_full_mask();
      set_control(32'h1);

      progress("latency counted from the cycle after the tick pulse at the port, which registers it");
      measure_latency = 1;
      for (int k = 0; k < 6; k++) begin
        if (k != 1) begin
          send_events_of_band(3, 0);
          send_events_of_band(3, 1);
        end
        boundary(k == 2 || k == 5);
      end

      // Tick at each offset after a ring write, so that its configuration transfer lands just before the tick
      progress("short ticks 0 to 63 cycles after a SNAPSHOT or BAND0_SIGNIFICANCE write");
      for (int offset = 0; offset < 64; offset++) begin
        settle();
        if (offset % 2 == 0)
          write_register(REG_SNAPSHOT, 32'h1);
        else
          write_register(REG_BAND0_SIGNIFICANCE, (offset % 4 == 1) ? 32'h0060_8000 : 32'h0050_8000);
        wait_cycles(offset);
        tick(0);
        wait_reports();
      end
      measure_latency = 0;
      $display("FIGURE report_latency_cycles %0d", worst_latency);
      tb_check(worst_latency >= 0 && worst_latency <= 540,
               $sformatf("report latency %0d cycles is over 540", worst_latency));
      finish_test();
    endtask

    // Each reset alone in mid-traffic, at minimum length, alone and together
    task test_resets();
      bit [31:0] status;
      bit accepted;
      bit [63:0] data;
      int row_first;
      int row_second;
      bring_up();
      load_full_mask();
      set_control(32'hF1);
      configure(REG_BAND1_SIGNIFICANCE, 32'h0040_9000);

      // Core reset with events and ring frames in flight
      progress("core reset in mid-traffic");
      event_stream = 1;
      wait_cycles(3000);
      tick(0);
      wait_cycles(random_range(900, 1400));
      fork
        core_reset(300);
        begin
          while (ports.rst_n !== 1'b0)
            @(posedge ports.clk);
          wait_ring_cycles(6);
          read_register(REG_STATUS, status);
          tb_check(status[STATUS_CORE_RESET], "STATUS.CORE_RESET is clear during a core reset");
          write_register(REG_CONTROL, 32'h0);
          check_register(REG_ID, ID_VALUE);
        end
      join
      progress("tick during the bank clear after the core reset");
      wait_cycles(100);
      tb_check(ports.evt_ready !== 1'b1, "evt_ready high during the bank clear");
      tick(0);
      wait_evt_ready(2000);
      wait_cycles(3000);
      tick(1);
      event_stream = 0;
      settle();
      wait_reports();
      check_counters("after a core reset");
      for (int a = REG_CONTROL; a <= REG_MASK_DATA_LOW; a++)
        check_register(a[7:0], shadow[a]);

      // Ring reset with events and a frame in flight
      progress("ring reset in mid-traffic");
      event_stream = 1;
      wait_cycles(2000);
      fork
        read_register_raw(REG_STATUS, status, accepted, accepted, accepted);
        begin
          wait_ring_cycles(2);
          ring_reset(6);
          event_stream = 0;
          check_register(REG_ID, ID_VALUE);
        end
      join
      for (int a = REG_CONTROL; a <= REG_STATUS; a++)
        if (a != REG_MASK_COMMAND && a != REG_SNAPSHOT && a != REG_STATUS)
          check_register(a[7:0], reset_value(a[7:0]));
      event_stream = 0;
      wait_config();
      settle();
      tick(0);
      wait_reports();
      model.resolve_unsure();
      check_counters("after a ring reset");
      set_control(32'hF1);

      // Minimum-length resets from varied states
      for (int iteration = 0; iteration < 6; iteration++) begin
        int kind = iteration % 3;
        progress($sformatf("minimum-length %s reset, iteration %0d",
                           kind == 0 ? "core" : kind == 1 ? "ring" : "core and ring", iteration));
        event_stream = 1;
        event_idle_percent = random_range(0, 50);
        wait_cycles(random_range(200, 3000));
        if (random_below(2) == 0)
          tick(0);
        wait_cycles(random_below(600));
        case (kind)
          0: core_reset(40);
          1: begin
            ring_reset(4);
            event_stream = 0;
          end
          default: begin
            fork
              core_reset(40);
              begin
                #(random_below(400) * 1.0);
                ring_reset(4);
                event_stream = 0;
              end
            join
          end
        endcase
        if (kind != 0)
          check_register(REG_ID, ID_VALUE);
        if (kind != 1)
          wait_evt_ready(2000);
        event_idle_percent = 0;
        if (kind != 0) begin
          event_stream = 0;
          wait_config();
          settle();
          tick(0);
          wait_reports();
          model.resolve_unsure();
          set_control(32'hF1);
          event_stream = 1;
        end
        wait_cycles(random_range(500, 2500));
        event_stream = 0;
        settle();
        tick(iteration == 4);
        wait_reports();
        check_counters($sformatf("after reset iteration %0d", iteration));
      end

      // An old mask read must not answer a new one after a ring reset
      progress("mask read cancelled by a ring reset, then a new read");
      set_control(32'h0);
      settle();
      row_first = random_range(1, 30);
      row_second = random_range(33, 62);
      tick(0);
      mask_command(row_first, 64'h0, 0, accepted);
      tb_check(accepted, "mask read refused while a scan runs");
      ring_reset(4);
      check_register(REG_ID, ID_VALUE);
      mask_command(row_second, 64'h0, 0, accepted);
      tb_check(accepted, "mask read refused after the ring reset");
      wait_mask_done(400, status);
      tb_check(status[2:0] == 3'b010, $sformatf("new mask read ended with MASK_STATUS %b", status[2:0]));
      read_register(REG_MASK_DATA_HIGH, data[63:32]);
      read_register(REG_MASK_DATA_LOW, data[31:0]);
      tb_check(data == model.mask_now[row_second],
               $sformatf("mask read of row %0d returned %h, row %0d holds %h and row %0d %h", row_second, data,
                         row_second, model.mask_now[row_second], row_first, model.mask_now[row_first]));
      wait_reports();
      wait_ring_cycles(40);
      check_register(REG_MASK_DATA_HIGH, data[63:32]);
      check_register(REG_MASK_DATA_LOW, data[31:0]);
      ring_reset_against_waiting_write();
      test_mode_resets();
      finish_test();
    endtask

    // Ring reset at a fixed ring edge while a mask write waits behind a scan that starts one clk cycle later in
    // each trial, so that the reset reaches the core after, during and before the write
    task ring_reset_against_waiting_write();
      int reset_edge = 53;
      real reset_seen_ns;
      bit [63:0] data;
      bit [63:0] row_old;
      bit [63:0] seen;
      bit accepted;
      int row;

      // The ring's reset asserts at its second edge, and the core sees it within three clk edges. The write
      // cannot start before the scan's start cycle, its 512 reads and the write-back of the last word have
      // passed, and the core may still start it in the cycle in which it sees the reset.
      reset_seen_ns = (reset_edge + 2) * ring_period_ns + 3 * period_ns;
      progress("ring reset in each of 24 clk cycles around the start of a mask write held by a scan");
      for (int offset = 0; offset < 24; offset++) begin
        realtime trial_start;
        real earliest_start_ns;
        row = random_below(64);
        row_old = model.mask_now[row];
        data = random64();
        @(posedge ports.ring_clk);
        trial_start = $realtime;
        fork
          begin
            wait_cycles(offset);
            tick(0);
            earliest_start_ns = $realtime - 1.0 - trial_start + (1 + 512 + 3) * period_ns;
            mask_command(row, data, 1, accepted);
            tb_check(accepted, $sformatf("trial %0d: mask write of row %0d refused during a scan", offset, row));
          end
          begin
            wait_ring_cycles(reset_edge);
            #2;
            ring_reset(4, 0);
          end
        join
        wait_config();
        wait_reports();
        model.resolve_unsure();
        check_register(REG_MASK_STATUS, 32'h0);
        mask_read(row, seen);
        if (earliest_start_ns > reset_seen_ns + 2 * period_ns)
          tb_check(seen == row_old,
                   $sformatf("trial %0d: the core saw the ring reset %0.1f ns before the write could start, but row %0d holds the new %h, not the old %h",
                             offset, earliest_start_ns - reset_seen_ns, row, seen, row_old));
        else
          tb_check(seen == row_old || seen == data,
                   $sformatf("trial %0d: row %0d holds %h, neither old %h nor new %h", offset, row, seen, row_old,
                             data));
        model.write_mask(row, seen);
      end
    endtask

    // Both resets through the test-mode bypass, asserted and released between clock edges
    task test_mode_resets();
      progress("core and ring reset with test_mode high act without a clock edge");
      wait_evt_ready(2000);
      take_ring();
      ring_drive(1'b1, 1'b0, 16'(random64()));
      ring_drive(1'b1, 1'b0, 16'(random64()));
      @(posedge ports.clk);
      #(period_ns / 2.0);
      tb_check(ports.evt_ready === 1'b1 && ports.ring_out_valid === 1'b1,
               "evt_ready and ring_out_valid expected high before the test-mode resets");
      ports.test_mode = 1'b1;
      #1;
      ports.rst_n = 1'b0;
      ports.ring_rst_n = 1'b0;
      core_reset_pending = 1;
      model.core_reset(cycle);
      ring_resets++;
      model.ring_reset();
      reset_shadow();
      #1;
      tb_check(ports.evt_ready === 1'b0, "evt_ready still high 1 ns after rst_n fell with test_mode high");
      tb_check(ports.ring_out_valid === 1'b0, "ring_out_valid still high 1 ns after ring_rst_n fell with test_mode high");
      ring_drive(1'b0, 1'b0, 16'h0);
      ring_lock = 0;

      // Release both between edges, then leave test mode once the synchronizers are high
      wait_cycles(40);
      #(period_ns / 2.0);
      ports.rst_n = 1'b1;
      ports.ring_rst_n = 1'b1;
      model.sweep_free = cycle + CLEAR_CYCLES + SCAN_SLACK;
      core_reset_pending = 0;
      wait_ring_cycles(3);
      #(period_ns / 2.0);
      ports.test_mode = 1'b0;
      check_register(REG_ID, ID_VALUE);
      wait_evt_ready(2000);
      wait_config();

      progress("imaging after the test-mode resets");
      set_control(32'h1);
      send_events_of_band(3, 0);
      send_events_of_band(2, 1);
      boundary(0);
    endtask

    // Reset at a given delay after the ring samples word 2 of the numbered frame
    task reset_after_word2(int target, bit core, real delay_ns);
      while (ring_word2_count < target)
        @(posedge ports.ring_clk);
      @(posedge ports.ring_clk);
      #(delay_ns);
      if (core)
        core_reset(40, 0);
      else
        ring_reset(4, 0);
    endtask

    // Delay of a reset within the given clk cycles of a window, at a random phase
    function real core_offset(int first, int step);
      return (first + random_below(step)) * period_ns + random_below(1000) * period_ns / 1000.0;
    endfunction

    function real ring_offset(int cycles);
      return cycles * ring_period_ns + random_below(1000) * ring_period_ns / 1000.0;
    endfunction

    // Wait for the transfers that follow a reset and read the status copy
    task read_status_settled(output bit [31:0] status);
      wait_config();
      wait_ring_cycles(12);
      read_register(REG_STATUS, status);
    endtask

    // A reset in each cycle of the transfers between the clocks
    task test_transfers();
      bit [31:0] status;
      bit [31:0] status_before;
      bit [31:0] discarded_before;
      bit [31:0] value;
      bit [63:0] data;
      bit [63:0] row_old;
      int row;
      int step = 2;
      void'($value$plusargs("step=%d", step));
      bring_up();
      load_mask(0, 64);

      // Configuration transfer against a core reset
      progress($sformatf("core reset in every %0d cycles of a configuration transfer", step));
      for (int offset = 0; offset < 100; offset += step) begin
        int target = ring_word2_count + 1;
        fork
          write_register(REG_CONTROL, shadow[REG_CONTROL] ^ 32'h1);
          reset_after_word2(target, 1, core_offset(offset, step));
        join
        model.settle_imaging();
        wait_evt_ready(3000);
        wait_ring_cycles(4);
        read_register(REG_STATUS, status);
        tb_check(!status[STATUS_CONFIG_BUSY] && status[STATUS_IMAGING] == shadow[REG_CONTROL][0],
                 $sformatf("core reset %0d cycles into a configuration transfer: STATUS %h, CONTROL.IMAGING %b",
                           offset, status, shadow[REG_CONTROL][0]));
      end
      set_control(32'h0);

      // Configuration transfer against a ring reset
      progress("ring reset in each ring cycle of a configuration transfer");
      for (int offset = 0; offset < 12; offset++) begin
        int target = ring_word2_count + 1;
        fork
          write_register(REG_CONTROL, 32'h1);
          reset_after_word2(target, 0, ring_offset(offset));
        join
        wait_ring_cycles(2);
        check_register(REG_CONTROL, 32'h0);
        read_status_settled(status);
        tb_check(!status[STATUS_IMAGING],
                 $sformatf("ring reset %0d ring cycles into a configuration transfer: the core kept IMAGING", offset));
      end

      // Status transfer against a ring reset
      configure(REG_ENERGY_WINDOW, 32'h0FFF_03E8);
      set_control(32'h1);
      for (int i = 0; i < 3; i++)
        send_event(event_word(random_below(64), random_below(32), random_range(0, 999)));
      settle();
      tick(0);
      wait_reports();
      check_counters("before the status transfers");
      progress("ring reset in each ring cycle of a status transfer");
      for (int offset = 0; offset < 12; offset++) begin
        int target = ring_word2_count + 1;
        fork
          write_register(REG_SNAPSHOT, 32'h1);
          reset_after_word2(target, 0, ring_offset(offset));
        join
        wait_ring_cycles(2);
        read_register(REG_STATUS, status);
        read_register(REG_DISCARDED, value);
        tb_check(status[31:16] == 0 || status[31:16] == 16'(model.scan_count),
                 $sformatf("ring reset %0d ring cycles into a status transfer: BOUNDARIES read %0d", offset,
                           status[31:16]));
        tb_check(value == 0 || value == model.discarded,
                 $sformatf("ring reset %0d ring cycles into a status transfer: DISCARDED read %0d", offset, value));
        check_counters($sformatf("ring reset %0d ring cycles into a status transfer", offset));
      end
      configure(REG_ENERGY_WINDOW, 32'h0FFF_03E8);
      set_control(32'h1);

      // Status transfer against a core reset
      progress($sformatf("core reset in every %0d cycles of a status transfer", step + 1));
      for (int offset = 0; offset < 100; offset += step + 1) begin
        int target;
        for (int i = 0; i < 3; i++)
          send_event(event_word(random_below(64), random_below(32), random_range(0, 999)));
        settle();
        snapshot(status_before);
        read_register(REG_DISCARDED, discarded_before);
        tb_check(discarded_before == model.discarded,
                 $sformatf("DISCARDED read %0d, expected %0d", discarded_before, model.discarded));
        target = ring_word2_count + 1;
        fork
          write_register(REG_SNAPSHOT, 32'h1);
          reset_after_word2(target, 1, core_offset(offset, step + 1));
          begin
            while (ports.rst_n !== 1'b0)
              @(posedge ports.clk);
            wait_ring_cycles(1);
            read_register(REG_STATUS, status);
            read_register(REG_DISCARDED, value);
            tb_check(status[31:8] == status_before[31:8],
                     $sformatf("core reset %0d cycles into a status transfer: STATUS copy changed from %h to %h",
                               offset, status_before[31:8], status[31:8]));
            tb_check(value == discarded_before,
                     $sformatf("core reset %0d cycles into a status transfer: DISCARDED changed from %0d to %0d",
                               offset, discarded_before, value));
          end
        join
        wait_evt_ready(3000);
        wait_ring_cycles(4);
        read_register(REG_DISCARDED, value);
        tb_check(value == 0, $sformatf("core reset %0d cycles into a status transfer: DISCARDED read %0d after it",
                                       offset, value));
      end

      // Mask access against a ring reset
      set_control(32'h0);
      row = random_range(1, 63);
      progress("ring reset in each ring cycle of a mask write");
      for (int offset = 0; offset < 12; offset++) begin
        int target = ring_word2_count + 4;
        bit accepted;
        bit [63:0] seen;
        row_old = model.mask_now[row];
        data = random64();
        fork
          mask_command(row, data, 1, accepted);
          reset_after_word2(target, 0, ring_offset(offset));
        join
        wait_ring_cycles(24);
        read_register(REG_MASK_STATUS, status);
        tb_check(!status[MASK_BUSY], "MASK_STATUS.BUSY set after a ring reset");
        mask_read(row, seen);
        tb_check(seen == row_old || seen == data,
                 $sformatf("ring reset %0d ring cycles into a mask write: row %0d holds %h, neither old %h nor new %h",
                           offset, row, seen, row_old, data));
        model.write_mask(row, seen);
      end

      // Mask access against a core reset
      progress($sformatf("core reset in every %0d cycles of a mask write", step + 2));
      for (int offset = 0; offset < 100; offset += step + 2) begin
        int target = ring_word2_count + 4;
        bit accepted;
        bit [63:0] seen;
        row_old = model.mask_now[row];
        data = random64();
        fork
          mask_command(row, data, 1, accepted);
          reset_after_word2(target, 1, core_offset(offset, step + 2));
        join
        wait_mask_done(100, status);
        tb_check(!status[MASK_BUSY], "MASK_STATUS.BUSY stays set after a core reset");
        tb_check(status[MASK_DONE] != status[MASK_ABORTED],
                 $sformatf("core reset %0d cycles into a mask write: MASK_STATUS %b", offset, status[2:0]));
        wait_evt_ready(3000);
        mask_read(row, seen);
        if (status[MASK_DONE])
          tb_check(seen == data, $sformatf("core reset %0d cycles into a mask write: DONE, but row %0d holds %h, not %h",
                                           offset, row, seen, data));
        else
          tb_check(seen == row_old || seen == data,
                   $sformatf("core reset %0d cycles into a mask write: row %0d holds %h, neither old %h nor new %h",
                             offset, row, seen, row_old, data));
        model.write_mask(row, seen);
      end

      // No other row and no register changed
      progress("reading back the other mask rows and the configuration");
      for (int other = 0; other < 64; other += 7)
        if (other != row)
          check_mask_row(other);
      for (int a = REG_CONTROL; a <= REG_RATE_SCALE3; a++)
        check_register(a[7:0], shadow[a]);
      finish_test();
    endtask

    // Full event queue and report backpressure
    task test_backpressure();
      int held;
      bring_up();
      load_full_mask();
      set_control(32'h1);

      progress("filling the event queue");
      event_stream = 1;
      wait_cycles(12000);
      event_stream = 0;
      boundary(0);

      progress("holding rpt_ready low across five short boundaries");
      ready_mode = 1;
      for (int k = 0; k < 5; k++) begin
        send_events_of_band(2, 0);
        send_events_of_band(2, 1);
        settle();
        tick(0);
      end
      settle();
      wait_cycles(200);
      held = model.pending_reports();
      progress($sformatf("%0d reports produced while rpt_ready was low, 9 can be held", held));
      model.mark_dropped(held - 9);
      ready_mode = 0;
      wait_reports();
      check_counters("after five boundaries without rpt_ready");

      progress("random rpt_ready with traffic");
      ready_mode = 2;
      event_stream = 1;
      event_idle_percent = 30;
      for (int k = 0; k < 4; k++) begin
        wait_cycles(5000);
        tick(k == 2);
      end
      event_stream = 0;
      event_idle_percent = 0;
      settle();
      wait_reports();
      ready_mode = 0;
      finish_test();
    endtask

    // Ticks against sweeps, scans and each other
    task test_ticks();
      int reports_before;
      bring_up();
      load_full_mask();
      set_control(32'hF1);

      progress("tick during a sweep");
      send_events_of_band(3, 0);
      send_events_of_band(2, 1);
      drain_events();
      wait_cycles(100);
      tick(0);
      boundary(0);

      progress("tick during a scan");
      send_events_of_band(2, 0);
      settle();
      tick(0);
      wait_cycles(100);
      tick(0);
      wait_reports();

      progress("two ticks close together with no sweep in flight");
      send_events_of_band(2, 1);
      settle();
      tick(0);
      wait_cycles(18);
      tick(1);
      wait_reports();

      progress("two ticks close together during a sweep merge into one long boundary");
      send_events_of_band(1, 0);
      send_events_of_band(1, 1);
      drain_events();
      wait_cycles(60);
      tick(0);
      wait_cycles(5);
      tick(1, 1);
      wait_reports();
      boundary(0);

      progress("a tick during a scan and a third one that merges with it");
      send_events_of_band(2, 0);
      settle();
      tick(0);
      wait_cycles(50);
      tick(0);
      wait_cycles(10);
      tick(1, 1);
      wait_reports();

      progress("bnd_long without bnd_tick");
      send_events_of_band(2, 0);
      settle();
      reports_before = reports_seen;
      @(posedge ports.clk);
      #1;
      ports.bnd_long = 1'b1;
      wait_cycles(3);
      #1;
      ports.bnd_long = 1'b0;
      wait_cycles(2000);
      tb_check(reports_seen == reports_before, "a report followed bnd_long without bnd_tick");
      send_events_of_band(2, 0);
      boundary(1);

      progress("tick while imaging is disabled");
      set_control(32'hF0);
      send_events_of_band(2, 0);
      settle();
      tick(0);
      wait_reports();
      set_control(32'hF1);
      send_events_of_band(2, 1);
      boundary(1);
      finish_test();
    endtask

    // Register ring: map, refusals, forwarding, mask load and read-back
    task test_ring();
      bit [31:0] value;
      bit [31:0] status;
      bit [31:0] ack_error;
      bit [63:0] sent;
      bit [63:0] reply;
      bit complete;
      bit accepted;
      bit [63:0] frames [$];
      bit [63:0] replies [$];
      bit [16:0] words [$];
      bit [16:0] returned [$];
      bit [7:0] undefined [$] = '{8'h14, 8'h15, 8'h1F, 8'h20, 8'h3F, 8'h7F, 8'h80, 8'hC3, 8'hFE, 8'hFF};
      bit [7:0] read_only [$] = '{REG_ID, REG_MASK_STATUS, REG_STATUS, REG_DISCARDED, REG_IDLE_DROPPED,
                                   REG_REPORTS_DROPPED};
      bring_up();

      progress("reading every register after reset");
      for (int a = 0; a < REG_COUNT; a++)
        if (a != REG_MASK_COMMAND && a != REG_SNAPSHOT && a != REG_STATUS)
          check_register(a[7:0], reset_value(a[7:0]));
      read_register(REG_STATUS, status);
      tb_check(status[1:0] == 2'b00 && !status[STATUS_IMAGING] && status[31:16] == 0,
               $sformatf("STATUS after reset read %h", status));

      progress("writing and reading back every read-write register");
      ring_gap_percent = 30;
      for (int a = REG_CONTROL; a <= REG_MASK_DATA_LOW; a++)
        for (int pattern = 0; pattern < 4; pattern++) begin
          bit [31:0] data = pattern == 0 ? 32'hFFFF_FFFF : pattern == 1 ? 32'h0 : 32'(random64());
          if (a == REG_CONTROL)
            data[0] = 1'b0;
          write_register(a[7:0], data);
          check_register(a[7:0], data & writable_bits(a[7:0]));
        end
      for (int a = REG_CONTROL; a <= REG_RATE_SCALE3; a++)
        write_register(a[7:0], reset_value(a[7:0]));
      wait_config();

      progress("refused writes and undefined addresses");
      foreach (read_only[i]) begin
        bit [31:0] previous;
        read_register(read_only[i], previous);
        write_register(read_only[i], 32'(random64()));
        if (read_only[i] != REG_STATUS)
          check_register(read_only[i], previous);
      end
      for (int i = 0; i < 6; i++)
        undefined.push_back(8'(random_range(8'h14, 8'hFF)));
      foreach (undefined[i]) begin
        write_register(undefined[i], 32'(random64()));
        read_register(undefined[i], value);
      end
      write_register(REG_MASK_COMMAND, 32'h0);
      write_register(REG_MASK_COMMAND, 32'h3);
      write_register(REG_MASK_COMMAND, 32'hFFFF_FFFC);
      ring_gap_percent = 0;

      progress("loading all 64 mask rows and reading them back");
      load_mask(0, 64);
      for (int row = 0; row < 64; row++)
        check_mask_row(row);

      progress("mask commands while imaging is enabled or an access is busy");
      set_control(32'h1);
      write_register(REG_MASK_COMMAND, 32'h1);
      write_register(REG_MASK_COMMAND, 32'h2);
      set_control(32'h0);
      tick(0);
      mask_command(17, 64'h0, 0, accepted);
      tb_check(accepted, "mask read refused while idle with imaging disabled");
      write_register(REG_MASK_COMMAND, 32'h2);
      write_register(REG_MASK_COMMAND, 32'h1);
      wait_mask_done(400, status);
      check_register(REG_MASK_DATA_HIGH, model.mask_now[17][63:32]);
      check_register(REG_MASK_DATA_LOW, model.mask_now[17][31:0]);
      wait_reports();

      progress("frames for other nodes and other commands pass unchanged");
      write_register(REG_ENERGY_SPLIT, 32'h0000_0123);
      foreach (undefined[i]) begin
        bit [5:0] node = i % 3 == 0 ? 6'd0 : i % 3 == 1 ? 6'd2 : 6'd63;
        frames.delete();
        frames.push_back(frame(CMD_WRITE, node, REG_ENERGY_SPLIT, 32'h0000_0456));
        frames.push_back(frame(CMD_READ, node, REG_ID, 32'(random64())));
        frames.push_back(frame(CMD_NONE, RING_NODE, REG_ENERGY_SPLIT, 32'h0000_0789));
        frames.push_back(frame(CMD_RESERVED, RING_NODE, REG_ENERGY_SPLIT, 32'h0000_0ABC));
        ring_exchange(frames, replies, complete);
        tb_check(complete, "frames for other nodes did not come back");
        if (complete)
          foreach (frames[f])
            tb_check(replies[f] == frames[f], $sformatf("frame %h for another node or command came back as %h",
                                                        frames[f], replies[f]));
      end
      check_register(REG_ENERGY_SPLIT, 32'h0000_0123);

      progress("gaps inside frames and words after a frame");
      ring_gap_percent = 60;
      for (int i = 0; i < 8; i++) begin
        write_register(REG_RATE_SCALE0 + 8'(i % 4), 32'(random64()));
        check_register(REG_RATE_SCALE0 + 8'(i % 4), shadow[REG_RATE_SCALE0 + (i % 4)]);
      end
      ring_gap_percent = 0;
      sent = frame(CMD_WRITE, RING_NODE, REG_MASK_ROW, 32'h0000_0015);
      words = '{{1'b1, sent[63:48]}, {1'b0, sent[47:32]}, {1'b0, sent[31:16]}, {1'b0, sent[15:0]},
                {1'b0, 16'hA5A5}, {1'b0, 16'h5A5A}};
      ring_words(words, returned);
      tb_check(returned.size() == 6, $sformatf("%0d of 6 ring words came back", returned.size()));
      if (returned.size() == 6) begin
        tb_check(returned[3][15] && !returned[3][14], "write with trailing words was not acknowledged");
        tb_check(returned[4] == words[4] && returned[5] == words[5], "words after a frame changed");
        shadow[REG_MASK_ROW] = 32'h15;
      end
      check_register(REG_MASK_ROW, 32'h15);
      sent = frame(CMD_READ, RING_NODE, REG_ID, 32'h0);
      words = '{{1'b1, sent[63:48]}, {1'b0, sent[47:32]}, {1'b0, sent[31:16]}, {1'b0, sent[15:0]},
                {1'b0, 16'hC3C3}, {1'b0, 16'h3C3C}};
      ring_words(words, returned);
      tb_check(returned.size() == 6, $sformatf("%0d of 6 ring words came back", returned.size()));
      if (returned.size() == 6) begin
        tb_check(returned[1] == {1'b0, ID_VALUE[31:16]} && returned[2] == {1'b0, ID_VALUE[15:0]},
                 "read with trailing words returned the wrong data");
        tb_check(returned[4] == words[4] && returned[5] == words[5], "words after a read frame changed");
      end

      progress("a start word inside a frame begins a new frame");
      sent = frame(CMD_WRITE, RING_NODE, REG_ENERGY_SPLIT, 32'h0000_0FED);
      reply = frame(CMD_READ, RING_NODE, REG_ID, 32'h0);
      words = '{{1'b1, sent[63:48]}, {1'b0, sent[47:32]}, {1'b1, reply[63:48]}, {1'b0, reply[47:32]},
                {1'b0, reply[31:16]}, {1'b0, reply[15:0]}};
      ring_words(words, returned);
      tb_check(returned.size() == 6, $sformatf("%0d of 6 ring words came back", returned.size()));
      if (returned.size() == 6) begin
        tb_check({returned[3][15:0], returned[4][15:0]} == ID_VALUE,
                 $sformatf("read after an interrupted frame returned %h", {returned[3][15:0], returned[4][15:0]}));
        tb_check(returned[5][15] && !returned[5][14], "read after an interrupted frame was not acknowledged");
      end
      check_register(REG_ENERGY_SPLIT, 32'h0000_0123);

      progress("two quick writes reach the core as the last one");
      frames.delete();
      frames.push_back(frame(CMD_WRITE, RING_NODE, REG_CONTROL, 32'h1));
      frames.push_back(frame(CMD_WRITE, RING_NODE, REG_CONTROL, 32'h0));
      frames.push_back(frame(CMD_READ, RING_NODE, REG_STATUS, 32'h0));
      ring_exchange(frames, replies, complete);
      tb_check(complete && replies[0][15] && replies[1][15], "quick configuration writes were not acknowledged");
      if (complete)
        tb_check(replies[2][16 + STATUS_CONFIG_BUSY], "STATUS.CONFIG_BUSY clear right after a configuration write");
      note_write(REG_CONTROL, 32'h1);
      note_write(REG_CONTROL, 32'h0);
      wait_config();
      snapshot(status);
      tb_check(!status[STATUS_IMAGING], "the core kept the first of two quick writes");
      frames.delete();
      frames.push_back(frame(CMD_WRITE, RING_NODE, REG_CONTROL, 32'h0));
      frames.push_back(frame(CMD_WRITE, RING_NODE, REG_CONTROL, 32'h1));
      ring_exchange(frames, replies, complete);
      note_write(REG_CONTROL, 32'h0);
      note_write(REG_CONTROL, 32'h1);
      wait_config();
      snapshot(status);
      tb_check(status[STATUS_IMAGING], "the core missed the last of two quick writes");
      set_control(32'h0);
      finish_test();
    endtask

    // Disable imaging during a sweep and load a mask row at once
    task test_mask_access();
      bit [63:0] frames [$];
      bit [63:0] replies [$];
      bit complete;
      bit [31:0] status;
      bit [31:0] word;
      bit [63:0] data;
      int target_row;
      int polls;
      bring_up();
      load_full_mask();
      set_control(32'h1);

      progress("imaging disabled mid-sweep, a mask row written at once");
      word = event_word(random_below(64), random_below(32), random_range(0, 2047));
      target_row = (31 + word[25:21]) % 32;
      send_event(word);
      drain_events();
      wait_cycles(40);
      data = random64();
      frames.push_back(frame(CMD_WRITE, RING_NODE, REG_CONTROL, 32'h0));
      frames.push_back(frame(CMD_WRITE, RING_NODE, REG_MASK_ROW, 32'(target_row)));
      frames.push_back(frame(CMD_WRITE, RING_NODE, REG_MASK_DATA_HIGH, data[63:32]));
      frames.push_back(frame(CMD_WRITE, RING_NODE, REG_MASK_DATA_LOW, data[31:0]));
      frames.push_back(frame(CMD_WRITE, RING_NODE, REG_MASK_COMMAND, 32'h2));
      model.unsure_after(cycle);
      ring_exchange(frames, replies, complete);
      tb_check(complete, "disable and mask write frames did not come back");
      if (complete)
        foreach (frames[f]) begin
          check_write_reply(frames[f], replies[f], 1, $sformatf("disable and mask write, frame %0d", f));
          note_write(frames[f][55:48], frames[f][47:16]);
        end
      wait_mask_done(400, status);
      tb_check(status[2:0] == 3'b010, $sformatf("mask write after a disable ended with MASK_STATUS %b", status[2:0]));
      model.write_mask(target_row, data);
      wait_config();
      tick(0);
      wait_reports();
      model.resolve_unsure();
      set_control(32'h1);
      send_events_of_band(4, 0);
      boundary(0);

      // Disable just after the next event was taken for prefetch
      for (int trial = -4; trial <= 3; trial++) begin
        longint start_cycle;
        progress($sformatf("imaging disabled with events waiting, trial %0d", trial));
        send_events_of_band(6, 0);
        send_events_of_band(1, 1);
        while (model.candidates[0].size() == 0 || model.candidates[0][$].accept_cycle < cycle - 2000)
          @(posedge ports.clk);
        start_cycle = cycle;
        drain_events();
        while (cycle < start_cycle + 256 - 70 + 12 * trial)
          @(posedge ports.clk);
        target_row = random_below(64);
        data = random64();
        frames.delete();
        frames.push_back(frame(CMD_WRITE, RING_NODE, REG_CONTROL, 32'h0));
        frames.push_back(frame(CMD_WRITE, RING_NODE, REG_MASK_ROW, 32'(target_row)));
        frames.push_back(frame(CMD_WRITE, RING_NODE, REG_MASK_DATA_HIGH, data[63:32]));
        frames.push_back(frame(CMD_WRITE, RING_NODE, REG_MASK_DATA_LOW, data[31:0]));
        frames.push_back(frame(CMD_WRITE, RING_NODE, REG_MASK_COMMAND, 32'h2));
        model.unsure_after(cycle);
        ring_exchange(frames, replies, complete);
        tb_check(complete, "disable and mask write frames did not come back");
        if (complete)
          foreach (frames[f]) begin
            check_write_reply(frames[f], replies[f], 1, $sformatf("disable and mask write, frame %0d", f));
            note_write(frames[f][55:48], frames[f][47:16]);
          end
        if (trial % 2 != 0)
          tick(0);
        start_cycle = cycle;
        polls = 0;
        do begin
          read_register(REG_MASK_STATUS, status);
          polls++;
        end while (status[MASK_BUSY] && cycle < start_cycle + 3000);
        tb_check(!status[MASK_BUSY], $sformatf("mask write waiting behind sweeps did not complete within %0d cycles",
                                               cycle - start_cycle));
        mask_busy = status[MASK_BUSY];
        if (status[MASK_DONE])
          model.write_mask(target_row, data);
        wait_config();
        settle();
        tick(0);
        wait_reports();
        model.resolve_unsure();
        set_control(32'h1);
      end
      send_events_of_band(3, 0);
      send_events_of_band(3, 1);
      boundary(1);
      finish_test();
    endtask

    // Energy window and band split edges
    task test_energy();
      int energies [$] = '{0, 99, 100, 101, 1499, 1500, 1501, 2999, 3000, 3001, 4095};
      bring_up();
      load_full_mask();
      set_control(32'h1);

      progress("window 100 to 3000, split at 1500");
      configure(REG_ENERGY_WINDOW, {4'h0, 12'd3000, 4'h0, 12'd100});
      configure(REG_ENERGY_SPLIT, 32'd1500);
      for (int round = 0; round < 2; round++) begin
        foreach (energies[i])
          send_event(event_word(random_below(64), random_below(32), energies[i]));
        boundary(round);
      end
      check_counters("window 100 to 3000");

      progress("single-value window at 2000, split at 2000");
      configure(REG_ENERGY_WINDOW, {4'h0, 12'd2000, 4'h0, 12'd2000});
      configure(REG_ENERGY_SPLIT, 32'd2000);
      foreach (energies[i])
        send_event(event_word(random_below(64), random_below(32), energies[i]));
      for (int e = 1998; e <= 2002; e++)
        send_event(event_word(random_below(64), random_below(32), e));
      boundary(0);

      progress("full window, split at 0 and at 4095");
      configure(REG_ENERGY_WINDOW, 32'h0FFF_0000);
      configure(REG_ENERGY_SPLIT, 32'd0);
      foreach (energies[i])
        send_event(event_word(random_below(64), random_below(32), energies[i]));
      boundary(0);
      configure(REG_ENERGY_SPLIT, 32'd4095);
      foreach (energies[i])
        send_event(event_word(random_below(64), random_below(32), energies[i]));
      boundary(0);

      progress("empty window, E_MIN above E_MAX");
      configure(REG_ENERGY_WINDOW, {4'h0, 12'd100, 4'h0, 12'd3000});
      foreach (energies[i])
        send_event(event_word(random_below(64), random_below(32), energies[i]));
      boundary(1);
      check_counters("empty window");

      configure(REG_ENERGY_WINDOW, 32'h0FFF_0000);
      configure(REG_ENERGY_SPLIT, 32'h800);
      finish_test();
    endtask

    // One rate-trigger bin with the given events in each band
    task rate_bin(int count0, int count1);
      send_events_of_band(count0, 0);
      send_events_of_band(count1, 1);
      boundary(1);
    endtask

    // Rate triggers: warm-up, firing, bins without imaging, disable
    task test_rate();
      int fired_before [4];
      bring_up();
      load_full_mask();
      for (int i = 0; i < 4; i++)
        configure(REG_RATE_SCALE0 + 8'(i), 32'd350);
      set_control(32'hF1);

      progress($sformatf("warm-up of %0d complete bins, one bright bin among them", WINDOW));
      rate_bin(4, 4);
      for (int bin = 1; bin <= WINDOW; bin++)
        rate_bin(bin == 12 ? 9 : 4, bin == 12 ? 9 : 4);
      foreach (fired_before[i])
        tb_check(model.fired_count[i] == 0, $sformatf("trigger %0d expected to stay unarmed", i));

      progress("armed: an ordinary bin, then a bright one");
      rate_bin(4, 4);
      rate_bin(9, 9);
      rate_bin(4, 4);
      foreach (fired_before[i]) begin
        tb_check(model.fired_count[i] == 1, $sformatf("trigger %0d expected to fire once", i));
        fired_before[i] = model.fired_count[i];
      end

      progress("imaging disabled across four bins");
      set_control(32'hF0);
      for (int bin = 0; bin < 4; bin++)
        rate_bin(2, 2);
      set_control(32'hF1);
      rate_bin(4, 4);
      for (int bin = 0; bin < 3; bin++)
        rate_bin(6, 6);
      foreach (fired_before[i])
        tb_check(model.fired_count[i] == fired_before[i], $sformatf("trigger %0d expected not to fire", i));
      rate_bin(7, 7);

      progress("trigger 0 disabled and enabled again empties its window");
      set_control(32'hE1);
      set_control(32'hF1);
      rate_bin(9, 9);
      rate_bin(9, 9);

      progress("a SCALE with its top bit set keeps the armed triggers quiet");
      foreach (fired_before[i])
        fired_before[i] = model.fired_count[i];
      for (int i = 0; i < 4; i++)
        configure(REG_RATE_SCALE0 + 8'(i), 32'h0000_8003);
      rate_bin(9, 9);
      rate_bin(12, 12);
      foreach (fired_before[i])
        tb_check(model.fired_count[i] == fired_before[i], $sformatf("trigger %0d expected not to fire at SCALE 0x8003", i));
      progress($sformatf("fired %0d, %0d, %0d and %0d times", model.fired_count[0], model.fired_count[1],
                         model.fired_count[2], model.fired_count[3]));
      finish_test();
    endtask

    // Thresholds, configuration changes in a quiet band, and image clearing
    task test_significance();
      int column = random_below(64);
      int row = random_below(32);
      bring_up();
      load_full_mask();
      set_control(32'h1);

      progress("bright source in band 1 against a flat background in band 0");
      for (int i = 0; i < 30; i++)
        send_event(event_word(column, row, random_range(2048, 4095)));
      send_events_of_band(20, 0);
      boundary(0);

      progress("k changed from 5 to 6 in the quiet band 1 before the tick");
      for (int i = 0; i < 30; i++)
        send_event(event_word(column, row, random_range(2048, 4095)));
      send_events_of_band(10, 0);
      settle();
      configure(REG_BAND1_SIGNIFICANCE, 32'h0060_8000);
      send_events_of_band(10, 0);
      boundary(0);

      progress("p changed to 0.75 and k to 1 in the quiet band 1");
      for (int i = 0; i < 30; i++)
        send_event(event_word(column, row, random_range(2048, 4095)));
      settle();
      configure(REG_BAND1_SIGNIFICANCE, 32'h0010_C000);
      send_events_of_band(10, 0);
      boundary(0);

      progress("band 0 set to p 0.25 and k 0.5, long boundary");
      send_events_of_band(12, 0);
      settle();
      configure(REG_BAND0_SIGNIFICANCE, 32'h0008_4000);
      boundary(1);

      progress("one event: every open pixel ties for the peak");
      send_events_of_band(1, 0);
      boundary(0);

      progress("back-to-back boundaries leave cleared images");
      send_events_of_band(3, 0);
      settle();
      tick(0);
      wait_cycles(20);
      tick(0);
      wait_cycles(600);
      tick(1);
      wait_reports();

      progress("images after a core reset start from zero");
      send_events_of_band(5, 0);
      send_events_of_band(5, 1);
      settle();
      core_reset(40);
      wait_evt_ready(2000);
      wait_config();
      boundary(0);
      send_events_of_band(4, 0);
      send_events_of_band(4, 1);
      boundary(1);

      // Open 15 of 16 elements of band 0, so that most pixels end a few counts below T. The open product
      // then passes 2^26, and only the exact variance keeps these pixels unflagged.
      progress("band 0 mask reloaded with about 15 of 16 elements open");
      set_control(32'h0);
      for (int mask_row = 0; mask_row < 32; mask_row++)
        mask_write(mask_row, ~(random64() & random64() & random64() & random64()));
      set_control(32'h1);

      progress("1,100 events in band 0 at p 0.9375, so that T passes 1,024 in both intervals");
      configure(REG_BAND0_SIGNIFICANCE, 32'h0050_F000);
      for (int part = 0; part < 4; part++) begin
        send_events_of_band(275, 0);
        settle();
      end
      boundary(1);
      finish_test();
    endtask

    // Replay the reference model's vector cases
    task run_vector_case(string name);
      bit [95:0] stimulus [0:65535];
      bit [63:0] expected [0:65535];
      int count = 0;
      int line = 0;
      int guard = 0;
      for (int i = 0; i <= 65535; i++) begin
        stimulus[i] = {8'hFF, 88'h0};
        expected[i] = 64'h0;
      end
      $readmemh({"tests/cases/", name, ".stim"}, stimulus);
      $readmemh({"tests/cases/", name, ".expect"}, expected);
      if (stimulus[0][95:88] == 8'hFF) begin
        tb_error($sformatf("case %s: no stimulus in tests/cases/%s.stim", name, name));
        return;
      end
      vector_expected.delete();
      while (count <= 65535 && expected[count] != 64'hFFFF_FFFF_FFFF_FFFF) begin
        if (expected[count][63:62] == 2'b00) begin
          tb_error($sformatf("case %s: tests/cases/%s.expect has no terminating word", name, name));
          return;
        end
        vector_expected.push_back(expected[count]);
        count++;
      end
      progress($sformatf("case %s: %0d expected reports", name, count));
      vector_case = name;
      bring_up();
      vector_mode = 1;

      // Apply the operations in order
      for (line = 0; line <= 65535; line++) begin
        bit [7:0] operation = stimulus[line][95:88];
        bit [23:0] argument = stimulus[line][87:64];
        bit [63:0] data = stimulus[line][63:0];
        if (operation == 8'h00)
          break;
        case (operation)
          8'h01: begin
            write_register(argument[7:0], data[31:0]);
            wait_config();
          end
          8'h02: mask_write(argument[5:0], data);
          8'h03: begin
            wait_cycles(argument);
            send_event(data[31:0]);
            drain_events();
          end
          8'h04: begin
            wait_cycles(argument);
            tick(data[0]);
          end
          8'h05: wait_cycles(argument);
          default: begin
            tb_error($sformatf("case %s: unknown operation %h on line %0d", name, operation, line));
            break;
          end
        endcase
      end

      // Wait for every expected report
      while (vector_expected.size() != 0 && guard < 50000) begin
        @(posedge ports.clk);
        guard++;
      end
      tb_check(vector_expected.size() == 0, $sformatf("case %s: %0d expected reports did not arrive", name,
                                                      vector_expected.size()));
      settle();
      wait_reports();
      wait_cycles(100);
      vector_mode = 0;
      progress($sformatf("case %s: %0d operations replayed", name, line));
    endtask

    task test_vectors();
      int file;
      string name;
      int cases = 0;
      file = $fopen("tb/vector_cases.txt", "r");
      if (file == 0) begin
        tb_error("cannot open tb/vector_cases.txt");
        return;
      end
      while ($fscanf(file, "%s", name) == 1) begin
        run_vector_case(name);
        cases++;
      end
      $fclose(file);
      tb_check(cases != 0, "tb/vector_cases.txt names no case");
    endtask

    // Run the selected test
    task run();
      progress($sformatf("clk period %0.3f ns, ring_clk period %0.1f ns", period_ns, ring_period_ns));
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "resets": test_resets();
        "transfers": test_transfers();
        "backpressure": test_backpressure();
        "ticks": test_ticks();
        "ring": test_ring();
        "mask": test_mask_access();
        "energy": test_energy();
        "rate": test_rate();
        "science": test_significance();
        "vectors": test_vectors();
        default: tb_error($sformatf("unknown test %s", test_name));
      endcase
      wait_cycles(10);
      progress($sformatf("%0d reports checked, %0d events accepted", model.reports_checked, accepted_events));
    endtask
  endclass

endpackage
