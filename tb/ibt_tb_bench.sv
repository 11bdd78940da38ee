// Hortensia-IBT testbench agents

package ibt_tb_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import ibt_tb_pkg::*;

  class ibt_bench;
    virtual ibt_tb_ports ports;
    ibt_model model;
    string test_name;
    real period_ns;
    real ring_period_ns;
    longint unsigned random_state;
    longint cycle;

    // Event source
    bit [31:0] event_queue [$];
    bit event_stream;
    int stream_energy_low;
    int stream_energy_high;
    int event_idle_percent;

    // Report sink and tick source
    int ready_mode;
    bit tick_merge;

    // Port monitor
    longint accepted_events;
    longint report_offer_cycle;
    bit report_offered;
    int worst_latency;
    bit measure_latency;
    int reports_seen;
    bit measure_rate;
    realtime rate_first_time;
    realtime rate_last_time;
    longint rate_first_cycle;
    longint rate_last_cycle;
    int rate_events;
    bit core_reset_pending;

    // Model vectors
    bit vector_mode;
    bit [63:0] vector_expected [$];
    string vector_case;

    // Register ring agent
    bit [16:0] ring_received [$];
    bit ring_lock;
    int ring_gap_percent;
    bit [31:0] shadow [REG_COUNT];
    bit mask_busy;
    int ring_word2_count;
    int ring_resets;
    bit ring_interrupted;

    function new(virtual ibt_tb_ports ports, string test_name, real period_ns, longint unsigned seed);
      this.ports = ports;
      this.test_name = test_name;
      this.period_ns = period_ns;
      ring_period_ns = 80.0;
      random_state = 64'h2545_F491_4F6C_DD1D ^ (seed * 64'h9E37_79B9_7F4A_7C15);
      model = new();
      cycle = 0;
      event_stream = 0;
      stream_energy_low = 0;
      stream_energy_high = 4095;
      event_idle_percent = 0;
      ready_mode = 0;
      tick_merge = 0;
      accepted_events = 0;
      report_offer_cycle = -1;
      report_offered = 0;
      worst_latency = -1;
      measure_latency = 0;
      reports_seen = 0;
      measure_rate = 0;
      rate_events = 0;
      core_reset_pending = 0;
      vector_mode = 0;
      vector_case = "";
      ring_lock = 0;
      ring_gap_percent = 0;
      mask_busy = 0;
      ring_word2_count = 0;
      ring_resets = 0;
      ring_interrupted = 0;
      reset_shadow();
    endfunction

    // Random numbers
    function longint unsigned random64();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random64() % longint'(limit));
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    // Progress lines
    function void progress(string message);
      $display("[%0.1f us] %s: %s", $realtime / 1000.0, test_name, message);
    endfunction

    // Waits
    task wait_cycles(int count);
      repeat (count) @(posedge ports.clk);
    endtask

    task wait_ring_cycles(int count);
      repeat (count) @(posedge ports.ring_clk);
    endtask

    // Start the drivers and monitors
    task start();
      fork
        event_driver();
        ready_driver();
        port_monitor();
        ring_monitor();
      join_none
    endtask

    // Event words
    function bit [31:0] event_word(int column, int row, int energy);
      return {column[5:0], row[4:0], energy[11:0], 9'(random64())};
    endfunction

    function bit [31:0] random_event(int energy_low, int energy_high);
      return event_word(random_below(64), random_below(32), random_range(energy_low, energy_high));
    endfunction

    // Offer queued or generated events, holding each until taken
    task event_driver();
      forever begin
        bit taken;
        @(posedge ports.clk);
        taken = ports.evt_valid === 1'b1 && ports.evt_ready === 1'b1;
        #1;
        if (ports.evt_valid !== 1'b1 || taken) begin
          if (event_idle_percent != 0 && random_below(100) < event_idle_percent) begin
            ports.evt_valid = 1'b0;
          end
          else if (event_queue.size() != 0) begin
            ports.evt_data = event_queue.pop_front();
            ports.evt_valid = 1'b1;
          end
          else if (event_stream) begin
            ports.evt_data = random_event(stream_energy_low, stream_energy_high);
            ports.evt_valid = 1'b1;
          end
          else begin
            ports.evt_valid = 1'b0;
            ports.evt_data = 32'(random64());
          end
        end
      end
    endtask

    function void send_event(bit [31:0] word);
      event_queue.push_back(word);
    endfunction

    function void send_events_of_band(int count, int band);
      for (int i = 0; i < count; i++)
        send_event(random_event(band ? 2048 : 0, band ? 4095 : 2047));
    endfunction

    task drain_events();
      int guard = 0;
      while ((event_queue.size() != 0 || ports.evt_valid === 1'b1) && guard < 200000) begin
        @(posedge ports.clk);
        guard++;
      end
      tb_check(guard < 200000, "events were not accepted within 200,000 cycles");
    endtask

    // Wait until every accepted event has been swept and every scan has ended
    task settle();
      drain_events();
      while (cycle < model.sweep_free + 16)
        @(posedge ports.clk);
    endtask

    // Drive rpt_ready high, low or at random
    task ready_driver();
      forever begin
        @(posedge ports.clk);
        #1;
        case (ready_mode)
          0: ports.rpt_ready = 1'b1;
          1: ports.rpt_ready = 1'b0;
          default: ports.rpt_ready = random_below(100) < 60;
        endcase
      end
    endtask

    // Pulse bnd_tick for one cycle, marking whether it should merge into a pending boundary
    task tick(bit is_long, bit merge = 0);
      @(posedge ports.clk);
      #1;
      ports.bnd_tick = 1'b1;
      ports.bnd_long = is_long;
      tick_merge = merge;
      @(posedge ports.clk);
      #1;
      ports.bnd_tick = 1'b0;
      ports.bnd_long = 1'b0;
      tick_merge = 0;
    endtask

    // Feed the model with the transfers seen at each clk edge
    task port_monitor();
      int reset_edges = 0;
      forever begin
        @(posedge ports.clk);
        cycle++;

        // Judge no output before the first core reset has acted, since a netlist starts from any state
        if (reset_edges < 2) begin
          if (ports.rst_n === 1'b0)
            reset_edges++;
          continue;
        end

        // Reports taken at this edge
        if (ports.rpt_valid === 1'b1 && !report_offered) begin
          report_offered = 1;
          report_offer_cycle = cycle - 1;
        end
        if (ports.rpt_valid === 1'b1 && ports.rpt_ready === 1'b1) begin
          ibt_slot slot;
          void'(model.check_report(ports.rpt_data, slot));
          reports_seen++;
          if (vector_mode) begin
            if (vector_expected.size() == 0)
              tb_error($sformatf("case %s: report %h beyond the expected ones", vector_case, ports.rpt_data));
            else
              void'(compare_reports(vector_expected.pop_front(), ports.rpt_data, $sformatf("case %s", vector_case)));
          end
          if (slot != null && measure_latency && slot.interval == 0 && slot.band == 1) begin
            int latency = int'(report_offer_cycle - slot.tick_cycle);
            progress($sformatf("boundary %0d: last short report offered %0d cycles after the tick was registered",
                               slot.boundary, latency));
            if (latency > worst_latency)
              worst_latency = latency;
          end
          report_offered = 0;
        end
        if (ports.rst_n !== 1'b1)
          report_offered = 0;

        // Tick registered at this edge
        if (ports.bnd_tick === 1'b1 && ports.rst_n === 1'b1)
          model.tick(cycle, ports.bnd_long === 1'b1, tick_merge);

        // Event taken at this edge
        if (ports.evt_valid === 1'b1 && ports.evt_ready === 1'b1) begin
          accepted_events++;
          if (!core_reset_pending)
            model.accept_event(ports.evt_data, cycle);
          if (measure_rate) begin
            if (rate_events == 0) begin
              rate_first_time = $realtime;
              rate_first_cycle = cycle;
            end
            rate_last_time = $realtime;
            rate_last_cycle = cycle;
            rate_events++;
          end
        end
      end
    endtask

    // Collect every valid word that leaves the node
    task ring_monitor();
      int reset_edges = 0;
      forever begin
        @(posedge ports.ring_clk);

        // Collect nothing before the first ring reset has acted
        if (reset_edges < 2) begin
          if (ports.ring_rst_n === 1'b0)
            reset_edges++;
          continue;
        end
        if (ports.ring_out_valid === 1'b1)
          ring_received.push_back({ports.ring_out_start, ports.ring_out_data});
      end
    endtask

    function bit [63:0] frame(bit [1:0] command, bit [5:0] node, bit [7:0] address, bit [31:0] data);
      return {command, node, address, data, 2'b00, 14'(random64())};
    endfunction

    task ring_drive(bit valid, bit start, bit [15:0] data);
      @(posedge ports.ring_clk);
      #2;
      ports.ring_in_valid = valid;
      ports.ring_in_start = start;
      ports.ring_in_data = valid ? data : 16'(random64());
    endtask

    task take_ring();
      while (ring_lock)
        @(posedge ports.ring_clk);
      ring_lock = 1;
    endtask

    // Send frames back to back and collect the words that come out of the node
    task ring_exchange(input bit [63:0] frames [$], output bit [63:0] replies [$], output bit complete);
      int expected_words = 4 * frames.size();
      int resets_before;
      take_ring();
      resets_before = ring_resets;
      ring_received.delete();
      foreach (frames[f])
        for (int w = 0; w < 4; w++) begin
          if (w != 0 && ring_gap_percent != 0)
            while (random_below(100) < ring_gap_percent)
              ring_drive(1'b0, 1'b0, 16'h0);
          ring_drive(1'b1, w == 0, frames[f][63 - 16 * w -: 16]);
          if (w == 2)
            ring_word2_count++;
        end
      ring_drive(1'b0, 1'b0, 16'h0);
      @(posedge ports.ring_clk);
      #1;
      replies.delete();
      ring_interrupted = ring_resets != resets_before || ports.ring_rst_n !== 1'b1;
      complete = ring_received.size() == expected_words && !ring_interrupted;
      if (complete)
        for (int f = 0; f < frames.size(); f++) begin
          bit [63:0] reply;
          for (int w = 0; w < 4; w++) begin
            bit [16:0] word = ring_received[4 * f + w];
            if (word[16] != (w == 0))
              tb_error($sformatf("ring word %0d of a returned frame has start %b", w, word[16]));
            reply[63 - 16 * w -: 16] = word[15:0];
          end
          if (reply[63:48] != frames[f][63:48])
            tb_error($sformatf("ring header %h came back as %h", frames[f][63:48], reply[63:48]));
          if (reply[13:0] != frames[f][13:0])
            tb_error($sformatf("ring status bits 13:0 %h came back as %h", frames[f][13:0], reply[13:0]));
          replies.push_back(reply);
        end
      ring_lock = 0;
    endtask

    task ring_single(input bit [63:0] sent, output bit [63:0] reply, output bit complete);
      bit [63:0] frames [$];
      bit [63:0] replies [$];
      frames.push_back(sent);
      ring_exchange(frames, replies, complete);
      reply = complete ? replies[0] : 64'h0;
    endtask

    // Raw ring words, for frames that the agent does not build
    task ring_words(input bit [16:0] words [$], output bit [16:0] returned [$]);
      take_ring();
      ring_received.delete();
      foreach (words[w])
        ring_drive(1'b1, words[w][16], words[w][15:0]);
      ring_drive(1'b0, 1'b0, 16'h0);
      @(posedge ports.ring_clk);
      #1;
      returned = ring_received;
      ring_lock = 0;
    endtask

    // Expected outcome of a write to this node, 1 accepted, 0 refused
    function bit write_accepted(bit [7:0] address, bit [31:0] value);
      if (!is_defined(address) || is_read_only(address))
        return 0;
      if (ports.rst_n !== 1'b1)
        return 0;
      if (address == REG_MASK_COMMAND)
        return (value[1:0] == 2'b01 || value[1:0] == 2'b10) && !shadow[REG_CONTROL][0] && !mask_busy;
      return 1;
    endfunction

    // Record an accepted write in the shadow registers and the model
    function void note_write(bit [7:0] address, bit [31:0] value);
      if (address == REG_MASK_COMMAND) begin
        mask_busy = 1;
        return;
      end
      if (address == REG_SNAPSHOT)
        return;
      shadow[address] = value & writable_bits(address);
      if (is_config_register(address))
        model.write_config(address, value);
    endfunction

    // Check the reply of a write frame, expecting 1 accepted, 0 refused, 2 either
    function void check_write_reply(bit [63:0] sent, bit [63:0] reply, int expect_ack, string what);
      bit ack = reply[15];
      bit error = reply[14];
      if (reply[47:16] != sent[47:16])
        tb_error($sformatf("%s: the data words of a write came back changed, %h to %h", what, sent[47:16],
                           reply[47:16]));
      if (expect_ack == 1)
        tb_check(ack && !error, $sformatf("%s: write expected to be accepted, ack %b error %b", what, ack, error));
      else if (expect_ack == 0)
        tb_check(!ack && error, $sformatf("%s: write expected to be refused, ack %b error %b", what, ack, error));
      else
        tb_check(ack != error, $sformatf("%s: write answered with ack %b error %b", what, ack, error));
    endfunction

    task write_register_expect(bit [7:0] address, bit [31:0] value, int expect_ack, output bit accepted);
      bit [63:0] sent = frame(CMD_WRITE, RING_NODE, address, value);
      bit [63:0] reply;
      bit complete;
      ring_single(sent, reply, complete);
      accepted = 0;
      if (!complete) begin
        if (!ring_interrupted)
          tb_error($sformatf("write of %h to register %h: the frame did not come back", value, address));
        return;
      end
      check_write_reply(sent, reply, expect_ack, $sformatf("write of %h to register %h", value, address));
      accepted = reply[15];
      if (accepted)
        note_write(address, value);
    endtask

    task write_register(bit [7:0] address, bit [31:0] value);
      bit accepted;
      write_register_expect(address, value, write_accepted(address, value), accepted);
    endtask

    task read_register_raw(bit [7:0] address, output bit [31:0] value, output bit ack, output bit error,
                           output bit complete);
      bit [63:0] reply;
      ring_single(frame(CMD_READ, RING_NODE, address, 32'(random64())), reply, complete);
      value = reply[47:16];
      ack = reply[15];
      error = reply[14];
      if (!complete && !ring_interrupted)
        tb_error($sformatf("read of register %h: the frame did not come back", address));
    endtask

    task read_register(bit [7:0] address, output bit [31:0] value);
      bit ack;
      bit error;
      bit complete;
      read_register_raw(address, value, ack, error, complete);
      if (!complete)
        return;
      if (is_defined(address)) begin
        tb_check(ack && !error, $sformatf("read of register %h: ack %b error %b", address, ack, error));
      end
      else begin
        tb_check(!ack && error, $sformatf("read of undefined register %h: ack %b error %b", address, ack, error));
        tb_check(value == 0, $sformatf("read of undefined register %h returned %h", address, value));
      end
    endtask

    task check_register(bit [7:0] address, bit [31:0] expected);
      bit [31:0] value;
      bit ack;
      bit error;
      bit complete;
      read_register_raw(address, value, ack, error, complete);
      if (!complete)
        return;
      tb_check(ack && !error, $sformatf("read of register %h: ack %b error %b", address, ack, error));
      tb_check(value == expected, $sformatf("register %h read %h, expected %h", address, value, expected));
    endtask

    // Wait until the configuration has reached the core and its thresholds are current
    task wait_config();
      bit [31:0] status;
      int polls = 0;
      do begin
        read_register(REG_STATUS, status);
        polls++;
      end while (status[STATUS_CONFIG_BUSY] && polls < 50);
      tb_check(!status[STATUS_CONFIG_BUSY], "STATUS.CONFIG_BUSY stayed high");
      wait_cycles(200);
      model.settle_imaging();
    endtask

    task configure(bit [7:0] address, bit [31:0] value);
      write_register(address, value);
      wait_config();
    endtask

    task set_control(bit [31:0] value);
      configure(REG_CONTROL, value);
    endtask

    // Request a status transfer and read the copies
    task snapshot(output bit [31:0] status);
      write_register(REG_SNAPSHOT, 32'h1);
      wait_config();
      wait_ring_cycles(12);
      read_register(REG_STATUS, status);
    endtask

    task check_counters(string where);
      bit [31:0] status;
      bit [31:0] discarded_seen;
      bit [31:0] idle_seen;
      bit [31:0] dropped_seen;
      snapshot(status);
      read_register(REG_DISCARDED, discarded_seen);
      read_register(REG_IDLE_DROPPED, idle_seen);
      read_register(REG_REPORTS_DROPPED, dropped_seen);
      model.check_counters(discarded_seen, idle_seen, dropped_seen, where);
      tb_check(status[31:16] == 16'(model.scan_count),
               $sformatf("%s: STATUS.BOUNDARIES read %0d, expected %0d", where, status[31:16], model.scan_count));
      tb_check(status[STATUS_IMAGING] == shadow[REG_CONTROL][0],
               $sformatf("%s: STATUS.IMAGING read %b, CONTROL.IMAGING is %b", where, status[STATUS_IMAGING],
                         shadow[REG_CONTROL][0]));
    endtask

    // Mask access through the registers
    task mask_command(int row, bit [63:0] data, bit write, output bit accepted);
      bit [63:0] frames [$];
      bit [63:0] replies [$];
      bit complete;
      bit [31:0] command = write ? 32'h2 : 32'h1;
      bit expect_ack = write_accepted(REG_MASK_COMMAND, command);
      frames.push_back(frame(CMD_WRITE, RING_NODE, REG_MASK_ROW, 32'(row)));
      if (write) begin
        frames.push_back(frame(CMD_WRITE, RING_NODE, REG_MASK_DATA_HIGH, data[63:32]));
        frames.push_back(frame(CMD_WRITE, RING_NODE, REG_MASK_DATA_LOW, data[31:0]));
      end
      frames.push_back(frame(CMD_WRITE, RING_NODE, REG_MASK_COMMAND, command));
      ring_exchange(frames, replies, complete);
      accepted = 0;
      if (!complete) begin
        if (!ring_interrupted)
          tb_error($sformatf("mask access to row %0d: the frames did not come back", row));
        return;
      end
      foreach (frames[f]) begin
        bit [7:0] address = frames[f][55:48];
        bit [31:0] value = frames[f][47:16];
        check_write_reply(frames[f], replies[f], address == REG_MASK_COMMAND ? int'(expect_ack) : 1,
                          $sformatf("mask access to row %0d, register %h", row, address));
        if (replies[f][15])
          note_write(address, value);
      end
      accepted = replies[replies.size() - 1][15];
    endtask

    task wait_mask_done(int timeout_polls, output bit [31:0] mask_status);
      int polls = 0;
      do begin
        read_register(REG_MASK_STATUS, mask_status);
        polls++;
      end while (mask_status[MASK_BUSY] && polls < timeout_polls);
      if (!mask_status[MASK_BUSY])
        mask_busy = 0;
    endtask

    task mask_write(int row, bit [63:0] data);
      bit accepted;
      bit [31:0] mask_status;
      mask_command(row, data, 1, accepted);
      if (!accepted)
        return;
      wait_mask_done(400, mask_status);
      tb_check(mask_status[2:0] == 3'b010, $sformatf("mask write to row %0d ended with MASK_STATUS %b", row,
                                                     mask_status[2:0]));
      if (mask_status[MASK_DONE])
        model.write_mask(row, data);
    endtask

    task mask_read(int row, output bit [63:0] data);
      bit accepted;
      bit [31:0] mask_status;
      bit [31:0] high;
      bit [31:0] low;
      mask_command(row, 64'h0, 0, accepted);
      data = 64'h0;
      if (!accepted)
        return;
      wait_mask_done(400, mask_status);
      tb_check(mask_status[2:0] == 3'b010, $sformatf("mask read of row %0d ended with MASK_STATUS %b", row,
                                                     mask_status[2:0]));
      read_register(REG_MASK_DATA_HIGH, high);
      read_register(REG_MASK_DATA_LOW, low);
      data = {high, low};
      shadow[REG_MASK_DATA_HIGH] = high;
      shadow[REG_MASK_DATA_LOW] = low;
    endtask

    task check_mask_row(int row);
      bit [63:0] data;
      mask_read(row, data);
      tb_check(data == model.mask_now[row], $sformatf("mask row %0d read %h, expected %h", row, data,
                                                      model.mask_now[row]));
    endtask

    task load_mask(int first, int count);
      for (int row = first; row < first + count; row++)
        mask_write(row, random64());
    endtask

    task load_full_mask();
      progress("loading all 64 mask rows through the ring");
      load_mask(0, 64);
    endtask

    // Resets
    function void reset_shadow();
      for (int a = 0; a < REG_COUNT; a++)
        shadow[a] = reset_value(a[7:0]);
      mask_busy = 0;
    endfunction

    // Hold rst_n low for the given clk cycles, after a delay, at a random or a fixed phase
    task core_reset(int cycles, bit random_phase = 1);
      if (random_phase)
        #(period_ns * random_below(1000) / 1000.0);
      ports.rst_n = 1'b0;
      fork
        begin
          wait_cycles(3);
          core_reset_pending = 1;
          model.core_reset(cycle);
        end
      join_none
      #(period_ns * cycles);
      if (random_phase)
        #(period_ns * random_below(1000) / 1000.0);
      while (!core_reset_pending)
        @(posedge ports.clk);
      ports.rst_n = 1'b1;
      model.sweep_free = cycle + CLEAR_CYCLES + SCAN_SLACK;
      core_reset_pending = 0;
    endtask

    // Hold ring_rst_n low for the given ring cycles, at a random or a fixed phase
    task ring_reset(int cycles, bit random_phase = 1);
      if (random_phase)
        #(ring_period_ns * random_below(1000) / 1000.0);
      ports.ring_rst_n = 1'b0;
      ring_resets++;
      model.ring_reset();
      model.unsure_after(cycle);
      reset_shadow();
      #(ring_period_ns * cycles);
      if (random_phase)
        #(ring_period_ns * random_below(1000) / 1000.0);
      ports.ring_rst_n = 1'b1;

      // Wait for the release to pass the synchronizer, so the next frame meets the third edge
      wait_ring_cycles(2);
    endtask

    task wait_evt_ready(int limit);
      int count = 0;
      while (ports.evt_ready !== 1'b1 && count < limit) begin
        @(posedge ports.clk);
        count++;
      end
      tb_check(ports.evt_ready === 1'b1, $sformatf("evt_ready did not rise within %0d cycles", limit));
    endtask

    // Reset both domains, wait for the bank clear and the configuration
    task bring_up();
      progress("resetting both domains");
      ports.rst_n = 1'b0;
      ports.ring_rst_n = 1'b0;
      reset_shadow();
      wait_cycles(60);
      model.core_reset(cycle);
      model.ring_reset();
      #(period_ns * random_below(1000) / 1000.0);
      if (random_below(2) == 0) begin
        ports.ring_rst_n = 1'b1;
        wait_cycles(random_below(20));
        ports.rst_n = 1'b1;
      end
      else begin
        ports.rst_n = 1'b1;
        wait_cycles(random_below(20));
        ports.ring_rst_n = 1'b1;
      end
      model.sweep_free = cycle + CLEAR_CYCLES + SCAN_SLACK;
      wait_evt_ready(2000);
      check_register(REG_ID, ID_VALUE);
      wait_config();
    endtask

    // Wait until every expected report has arrived
    task wait_reports(int limit = 20000);
      int count = 0;
      while (model.pending_reports() != 0 && count < limit) begin
        @(posedge ports.clk);
        count++;
      end
      tb_check(model.pending_reports() == 0, $sformatf("%0d expected reports did not arrive within %0d cycles",
                                                       model.pending_reports(), limit));
    endtask

    // Settle, tick and wait for the reports
    task boundary(bit is_long);
      settle();
      tick(is_long);
      wait_reports();
    endtask

    task finish_test();
      settle();
      wait_reports();
      check_counters("end of test");
    endtask
  endclass

endpackage
