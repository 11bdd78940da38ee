// Hortensia-IBT testbench model

package ibt_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_ENERGY_WINDOW = 8'h02;
  localparam bit [7:0] REG_ENERGY_SPLIT = 8'h03;
  localparam bit [7:0] REG_BAND0_SIGNIFICANCE = 8'h04;
  localparam bit [7:0] REG_BAND1_SIGNIFICANCE = 8'h05;
  localparam bit [7:0] REG_RATE_SCALE0 = 8'h06;
  localparam bit [7:0] REG_RATE_SCALE3 = 8'h09;
  localparam bit [7:0] REG_MASK_ROW = 8'h0A;
  localparam bit [7:0] REG_MASK_DATA_HIGH = 8'h0B;
  localparam bit [7:0] REG_MASK_DATA_LOW = 8'h0C;
  localparam bit [7:0] REG_MASK_COMMAND = 8'h0D;
  localparam bit [7:0] REG_MASK_STATUS = 8'h0E;
  localparam bit [7:0] REG_SNAPSHOT = 8'h0F;
  localparam bit [7:0] REG_STATUS = 8'h10;
  localparam bit [7:0] REG_DISCARDED = 8'h11;
  localparam bit [7:0] REG_IDLE_DROPPED = 8'h12;
  localparam bit [7:0] REG_REPORTS_DROPPED = 8'h13;
  localparam int REG_COUNT = 20;

  localparam bit [31:0] ID_VALUE = 32'h4942_5401;
  localparam bit [5:0] RING_NODE = 6'd1;
  localparam int WINDOW = 32;

  // Ring commands
  localparam bit [1:0] CMD_NONE = 2'b00;
  localparam bit [1:0] CMD_READ = 2'b01;
  localparam bit [1:0] CMD_WRITE = 2'b10;
  localparam bit [1:0] CMD_RESERVED = 2'b11;

  // Status bits
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_CONFIG_BUSY = 1;
  localparam int STATUS_IMAGING = 10;
  localparam int MASK_BUSY = 0;
  localparam int MASK_DONE = 1;
  localparam int MASK_ABORTED = 2;

  // Sweep timing that bounds the events of an interval. An event counts as surely swept only when even these
  // late figures start its sweep before the tick, so each of them errs on the late side.
  localparam longint SWEEP_CYCLES = 256;
  localparam longint SCAN_CYCLES = 513;
  localparam longint START_LATENCY = 24;
  localparam longint DROP_CYCLES = 4;
  localparam longint SCAN_SLACK = 40;
  localparam longint CLEAR_CYCLES = 512;
  localparam longint BOUND_MARGIN = 4;

  typedef enum int {IMAGING_OFF, IMAGING_ON, IMAGING_UNSURE} imaging_t;
  typedef enum byte {FATE_SWEPT, FATE_UNSURE, FATE_DROPPED} fate_t;

  // Error reporting
  int error_count = 0;
  int error_print_limit = 40;

  function automatic void tb_error(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
    else if (error_count == error_print_limit + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void tb_check(bit condition, string message);
    if (!condition)
      tb_error(message);
  endfunction

  // Register access and reset values
  function automatic bit [31:0] reset_value(bit [7:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_ENERGY_WINDOW: return 32'h0FFF_0000;
      REG_ENERGY_SPLIT: return 32'h0000_0800;
      REG_BAND0_SIGNIFICANCE, REG_BAND1_SIGNIFICANCE: return 32'h0050_8000;
      REG_RATE_SCALE0, 8'h07, 8'h08, REG_RATE_SCALE3: return 32'h0000_1000;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] writable_bits(bit [7:0] address);
    case (address)
      REG_CONTROL: return 32'h0000_00F1;
      REG_ENERGY_WINDOW: return 32'h0FFF_0FFF;
      REG_ENERGY_SPLIT: return 32'h0000_0FFF;
      REG_BAND0_SIGNIFICANCE, REG_BAND1_SIGNIFICANCE: return 32'h00FF_FFFF;
      REG_RATE_SCALE0, 8'h07, 8'h08, REG_RATE_SCALE3: return 32'h0000_FFFF;
      REG_MASK_ROW: return 32'h0000_003F;
      REG_MASK_DATA_HIGH, REG_MASK_DATA_LOW: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_config_register(bit [7:0] address);
    return address >= REG_CONTROL && address <= REG_RATE_SCALE3;
  endfunction

  function automatic bit is_read_only(bit [7:0] address);
    return address == REG_ID || address == REG_MASK_STATUS
           || (address >= REG_STATUS && address <= REG_REPORTS_DROPPED);
  endfunction

  function automatic bit is_defined(bit [7:0] address);
    return address < REG_COUNT;
  endfunction

  // Report word
  function automatic bit [63:0] pack_report(bit interval, bit band, bit fired, bit overflow, int flagged,
                                            int peak, int peak_x, int peak_y, bit full_scale, int events);
    bit [63:0] word;
    word[63:62] = 2'b01;
    word[61] = interval;
    word[60] = band;
    word[59] = fired;
    word[58] = overflow;
    word[57:46] = flagged[11:0];
    word[45:30] = peak[15:0];
    word[29:24] = peak_x[5:0];
    word[23:19] = peak_y[4:0];
    word[18] = full_scale;
    word[17:0] = events[17:0];
    return word;
  endfunction

  function automatic string describe_report(bit [63:0] word);
    return $sformatf("kind %0d %s band %0d fired %0d overflow %0d flagged %0d peak %0d at (%0d, %0d) full_scale %0d events %0d",
                     word[63:62], word[61] ? "long" : "short", word[60], word[59], word[58], word[57:46],
                     word[45:30], word[29:24], word[23:19], word[18], word[17:0]);
  endfunction

  function automatic int compare_reports(bit [63:0] expected, bit [63:0] seen, string context_text);
    int mismatches = 0;
    string fields [11] = '{"kind", "interval", "band", "fired", "overflow", "flagged", "peak", "peak_x",
                           "peak_y", "full_scale", "events"};
    int high [11] = '{63, 61, 60, 59, 58, 57, 45, 29, 23, 18, 17};
    int low [11] = '{62, 61, 60, 59, 58, 46, 30, 24, 19, 18, 0};
    for (int f = 0; f < 11; f++) begin
      bit [63:0] field_mask = ((64'h1 << (high[f] - low[f] + 1)) - 1) << low[f];
      if ((expected & field_mask) != (seen & field_mask)) begin
        mismatches++;
        tb_error($sformatf("%s: report field %s expected %0d, seen %0d", context_text, fields[f],
                           (expected & field_mask) >> low[f], (seen & field_mask) >> low[f]));
      end
    end
    if (mismatches != 0) begin
      $display("       expected %h: %s", expected, describe_report(expected));
      $display("       seen     %h: %s", seen, describe_report(seen));
    end
    return mismatches;
  endfunction

  // Threshold arithmetic
  function automatic longint unsigned integer_sqrt(longint unsigned value);
    longint unsigned remainder = value;
    longint unsigned root = 0;
    longint unsigned one = 64'h1 << 62;
    while (one > remainder)
      one = one >> 2;
    while (one != 0) begin
      if (remainder >= root + one) begin
        remainder = remainder - (root + one);
        root = (root >> 1) + one;
      end
      else begin
        root = root >> 1;
      end
      one = one >> 2;
    end
    return root;
  endfunction

  function automatic longint unsigned threshold_t16(int events, bit [15:0] open_fraction, bit [7:0] sigma);
    longint unsigned m = longint'(events) * longint'(open_fraction);
    longint unsigned v = m * (65536 - longint'(open_fraction));
    longint unsigned s = integer_sqrt(v);
    return m + (longint'(sigma) * s) / 16;
  endfunction

  function automatic int saturate(int value, int limit);
    return value > limit ? limit : value;
  endfunction

  // Accepted event of one band, in the order the block takes it
  typedef struct {
    bit [5:0] column;
    bit [4:0] row;
    int version;
    fate_t fate;
    longint start_estimate;
    longint accept_cycle;
  } candidate_t;

  // One boundary between its tick and its scan
  class ibt_boundary;
    int number;
    bit is_long;
    longint tick_cycle;
    bit [15:0] open_fraction [2];
    bit [7:0] sigma [2];
    bit [15:0] scale [4];
    bit rate_enable [4];
    int rate_epoch [4];
    bit complete [2];
    int upper [2];
    int lower [2];
  endclass

  // One expected report word
  class ibt_slot;
    int boundary;
    bit interval;
    bit band;
    bit [15:0] open_fraction;
    bit [7:0] sigma;
    bit [15:0] scale;
    bit rate_enable;
    int rate_epoch;
    bit complete;
    int upper;
    int lower;
    bit dropped;
    longint tick_cycle;
  endclass

  // Transaction-level model of the reports and counters
  class ibt_model;
    bit [31:0] config_register [REG_COUNT];
    imaging_t imaging;

    bit [63:0] mask_now [64];
    bit [63:0] mask_log [$];
    int mask_version;
    bit mask_version_used;

    candidate_t candidates [2][$];
    int short_pointer [2];
    int long_pointer [2];

    longint sweep_free;
    int boundary_count;
    int scan_count;
    ibt_boundary open_boundaries [$];
    ibt_slot slots [$];
    int reports_checked;
    int reports_dropped_expected;

    int discarded;
    int idle_dropped;
    int unsure_other;

    bit gap [2];
    int trigger_epoch [4];
    int trigger_epoch_seen [4];
    int trigger_window [4][$];
    int trigger_inserted [4];
    int fired_count [4];

    int image [2048];
    bit image_full_scale;
    bit verbose;

    function new();
      for (int a = 0; a < REG_COUNT; a++)
        config_register[a] = reset_value(a[7:0]);
      for (int row = 0; row < 64; row++)
        mask_now[row] = 64'h0;
      mask_version = -1;
      mask_version_used = 1;
      imaging = IMAGING_OFF;
      for (int i = 0; i < 4; i++) begin
        trigger_epoch[i] = 0;
        trigger_epoch_seen[i] = 0;
        fired_count[i] = 0;
      end
      reports_checked = 0;
      verbose = $test$plusargs("verbose");
      reports_dropped_expected = 0;
      boundary_count = 0;
      scan_count = 0;
      core_reset(0);
    endfunction

    // Configuration as the core holds it
    function bit [11:0] energy_min();
      return config_register[REG_ENERGY_WINDOW][11:0];
    endfunction

    function bit [11:0] energy_max();
      return config_register[REG_ENERGY_WINDOW][27:16];
    endfunction

    function bit [11:0] energy_split();
      return config_register[REG_ENERGY_SPLIT][11:0];
    endfunction

    // Apply a configuration write that the core adopts before the next tick
    function void write_config(bit [7:0] address, bit [31:0] value);
      bit [31:0] previous = config_register[address];
      config_register[address] = value & writable_bits(address);
      if (address == REG_CONTROL) begin
        for (int i = 0; i < 4; i++)
          if (previous[4 + i] != config_register[address][4 + i])
            trigger_epoch[i]++;
        if (previous[0] != config_register[address][0]) begin
          imaging = IMAGING_UNSURE;
          gap[0] = 1;
          gap[1] = 1;
        end
      end
    endfunction

    // A ring reset returns every configuration register to its reset value
    function void ring_reset();
      for (int a = REG_CONTROL; a <= REG_RATE_SCALE3; a++)
        write_config(a[7:0], reset_value(a[7:0]));
    endfunction

    // The core's copy of the enable is known again
    function void settle_imaging();
      imaging = config_register[REG_CONTROL][0] ? IMAGING_ON : IMAGING_OFF;
      if (imaging != IMAGING_ON) begin
        gap[0] = 1;
        gap[1] = 1;
      end
    endfunction

    // Mask rows as the core holds them
    function void write_mask(int row, bit [63:0] value);
      if (mask_version_used) begin
        mask_version++;
        for (int r = 0; r < 64; r++)
          mask_log.push_back(mask_now[r]);
        mask_version_used = 0;
      end
      mask_now[row] = value;
      mask_log[mask_version * 64 + row] = value;
    endfunction

    // A core reset empties the queue, the images, the counters and the triggers
    function void core_reset(longint release_cycle);
      for (int b = 0; b < 2; b++) begin
        candidates[b].delete();
        short_pointer[b] = 0;
        long_pointer[b] = 0;
        gap[b] = 1;
      end
      open_boundaries.delete();
      slots.delete();
      discarded = 0;
      idle_dropped = 0;
      unsure_other = 0;
      reports_dropped_expected = 0;
      scan_count = 0;
      for (int i = 0; i < 4; i++) begin
        trigger_epoch[i]++;
        trigger_window[i].delete();
        trigger_inserted[i] = 0;
      end
      sweep_free = release_cycle + CLEAR_CYCLES + SCAN_SLACK;
    endfunction

    // Event accepted at the port
    function void accept_event(bit [31:0] word, longint cycle);
      bit [11:0] energy = word[20:9];
      bit in_window = energy >= energy_min() && energy <= energy_max();
      bit band = energy >= energy_split();
      candidate_t entry;
      if (imaging == IMAGING_OFF) begin
        idle_dropped = saturate(idle_dropped + 1, 65535);
        sweep_free = (sweep_free > cycle + START_LATENCY ? sweep_free : cycle + START_LATENCY) + DROP_CYCLES;
        return;
      end
      if (!in_window) begin
        if (imaging == IMAGING_ON)
          discarded = saturate(discarded + 1, 65535);
        else
          unsure_other++;
        sweep_free = (sweep_free > cycle + START_LATENCY ? sweep_free : cycle + START_LATENCY) + DROP_CYCLES;
        return;
      end
      entry.column = word[31:26];
      entry.row = word[25:21];
      entry.version = mask_version;
      mask_version_used = 1;
      entry.fate = imaging == IMAGING_ON ? FATE_SWEPT : FATE_UNSURE;
      entry.accept_cycle = cycle;
      entry.start_estimate = sweep_free > cycle + START_LATENCY ? sweep_free : cycle + START_LATENCY;
      sweep_free = entry.start_estimate + SWEEP_CYCLES;
      candidates[band].push_back(entry);
    endfunction

    // Tick registered by the block at this cycle
    function void tick(longint cycle, bit is_long, bit merge);
      ibt_boundary boundary;
      if (merge) begin
        if (open_boundaries.size() == 0) begin
          tb_error("bench: a merged tick has no pending boundary");
          return;
        end
        boundary = open_boundaries[$];
        if (is_long && !boundary.is_long) begin
          boundary.is_long = 1;
          snapshot_long(boundary);
        end
        return;
      end
      boundary = new();
      boundary.number = boundary_count;
      boundary_count++;
      scan_count++;
      boundary.is_long = is_long;
      boundary.tick_cycle = cycle;
      for (int b = 0; b < 2; b++) begin
        boundary.open_fraction[b] = config_register[REG_BAND0_SIGNIFICANCE + b][15:0];
        boundary.sigma[b] = config_register[REG_BAND0_SIGNIFICANCE + b][23:16];
        boundary.upper[b] = candidates[b].size();
        boundary.lower[b] = 0;
        while (boundary.lower[b] < candidates[b].size()
               && candidates[b][boundary.lower[b]].start_estimate + BOUND_MARGIN < cycle)
          boundary.lower[b]++;
      end
      for (int i = 0; i < 4; i++) begin
        boundary.scale[i] = config_register[REG_RATE_SCALE0 + i][15:0];
        boundary.rate_enable[i] = config_register[REG_CONTROL][4 + i];
        boundary.rate_epoch[i] = trigger_epoch[i];
      end
      boundary.complete[0] = !gap[0];
      gap[0] = imaging != IMAGING_ON;
      if (is_long)
        snapshot_long(boundary);
      open_boundaries.push_back(boundary);

      // The scan holds every sweep that has not started yet
      for (int b = 0; b < 2; b++)
        for (int i = short_pointer[b]; i < candidates[b].size(); i++)
          if (candidates[b][i].start_estimate >= cycle)
            candidates[b][i].start_estimate += SCAN_CYCLES + SCAN_SLACK;
      sweep_free = (sweep_free > cycle + 1 ? sweep_free : cycle + 1) + SCAN_CYCLES + SCAN_SLACK;
    endfunction

    function void snapshot_long(ibt_boundary boundary);
      boundary.complete[1] = !gap[1];
      gap[1] = imaging != IMAGING_ON;
    endfunction

    // Expected reports of the oldest pending boundary
    function void materialize();
      ibt_boundary boundary = open_boundaries.pop_front();
      for (int b = 0; b < 2; b++)
        for (int interval = 0; interval < 2; interval++) begin
          ibt_slot slot;
          if (interval == 1 && !boundary.is_long)
            continue;
          slot = new();
          slot.boundary = boundary.number;
          slot.interval = interval;
          slot.band = b;
          slot.open_fraction = boundary.open_fraction[b];
          slot.sigma = boundary.sigma[b];
          slot.scale = boundary.scale[b + 2 * interval];
          slot.rate_enable = boundary.rate_enable[b + 2 * interval];
          slot.rate_epoch = boundary.rate_epoch[b + 2 * interval];
          slot.complete = boundary.complete[interval];
          slot.upper = boundary.upper[b];
          slot.lower = boundary.lower[b];
          slot.dropped = 0;
          slot.tick_cycle = boundary.tick_cycle;
          slots.push_back(slot);
        end
    endfunction

    function int pending_reports();
      int total = slots.size();
      foreach (open_boundaries[i])
        total += open_boundaries[i].is_long ? 4 : 2;
      return total;
    endfunction

    // The last count expected reports were dropped at a full report queue
    function void mark_dropped(int count);
      while (open_boundaries.size() != 0)
        materialize();
      if (count > slots.size()) begin
        tb_error($sformatf("bench: %0d reports marked dropped, only %0d pending", count, slots.size()));
        count = slots.size();
      end
      for (int i = slots.size() - count; i < slots.size(); i++)
        slots[i].dropped = 1;
      reports_dropped_expected = saturate(reports_dropped_expected + count, 65535);
      process_dropped();
    endfunction

    function void process_dropped();
      bit [63:0] unused;
      while (slots.size() != 0 && slots[0].dropped) begin
        ibt_slot slot = slots.pop_front();
        int events = count_available(slot);
        if (slot.lower != slot.upper)
          tb_error($sformatf("bench: dropped report of boundary %0d has no settled event count", slot.boundary));
        unused = predict(slot, events, 1);
      end
    endfunction

    function int count_available(ibt_slot slot);
      int b = slot.band;
      int count = 0;
      int start = slot.interval ? long_pointer[b] : short_pointer[b];
      for (int i = start; i < slot.upper; i++)
        if (candidates[b][i].fate != FATE_DROPPED)
          count++;
      return count;
    endfunction

    // Back-project the events of one interval
    function void build_image(int band, int first, int last);
      image_full_scale = 0;
      for (int p = 0; p < 2048; p++)
        image[p] = 0;
      for (int i = first; i < last; i++) begin
        candidate_t entry = candidates[band][i];
        if (entry.fate == FATE_DROPPED)
          continue;
        if (entry.version < 0) begin
          tb_error("bench: an event was swept before any mask row was loaded");
          continue;
        end
        for (int y = 0; y < 32; y++) begin
          bit [63:0] row = mask_log[entry.version * 64 + 32 * band + ((y + entry.row) % 32)];
          bit [63:0] rotated = entry.column == 0 ? row : (row >> entry.column) | (row << (64 - entry.column));
          for (int x = 0; x < 64; x++)
            if (rotated[x]) begin
              if (image[64 * y + x] == 65535) begin
                image[64 * y + x] = 0;
                image_full_scale = 1;
              end
              else begin
                image[64 * y + x]++;
              end
            end
        end
      end
    endfunction

    function longint trimmed_sum(int trigger);
      int sorted [$] = trigger_window[trigger];
      longint sum = 0;
      sorted.sort();
      for (int i = 2; i < sorted.size() - 4; i++)
        sum += sorted[i];
      return sum;
    endfunction

    // Expected report for a slot whose event count is known
    function bit [63:0] predict(ibt_slot slot, int events, bit dropped);
      int b = slot.band;
      int trigger = b + 2 * slot.interval;
      int first;
      int last;
      int taken = 0;
      int count;
      longint unsigned t16;
      longint unsigned limit;
      bit overflow;
      int flagged = 0;
      int peak = 0;
      int peak_index = 0;
      bit fired = 0;
      string where = $sformatf("boundary %0d %s band %0d", slot.boundary, slot.interval ? "long" : "short", b);

      // Assign the interval's events in the order they were accepted
      if (slot.interval == 0) begin
        first = short_pointer[b];
        last = first;
        while (taken < events && last < candidates[b].size()) begin
          if (candidates[b][last].fate != FATE_DROPPED) begin
            candidates[b][last].fate = FATE_SWEPT;
            taken++;
          end
          last++;
        end
        if (taken < events)
          tb_error($sformatf("%s: %0d events reported, only %0d accepted and unassigned", where, events, taken));
        if (last > slot.upper)
          tb_error($sformatf("%s: %0d events reported, %0d more than were accepted before the tick", where, events,
                             count_range(b, slot.upper, last)));
        for (int i = last; i < slot.lower && i < candidates[b].size(); i++)
          if (candidates[b][i].fate == FATE_SWEPT) begin
            tb_error($sformatf("%s: %0d events reported, but the event accepted at cycle %0d must have been swept (its sweep was due by cycle %0d, the tick was registered at cycle %0d)",
                               where, events, candidates[b][i].accept_cycle, candidates[b][i].start_estimate,
                               slot.tick_cycle));
            break;
          end
        short_pointer[b] = last;
      end
      else begin
        first = long_pointer[b];
        last = short_pointer[b];
        taken = count_range(b, first, last);
        if (taken != events)
          tb_error($sformatf("%s: %0d events reported, the short intervals since the last long boundary swept %0d",
                             where, events, taken));
        long_pointer[b] = last;
      end

      build_image(b, first, last);
      count = saturate(taken, 262143);

      // Threshold and scan
      t16 = threshold_t16(count, slot.open_fraction, slot.sigma);
      limit = t16 >> 16;
      overflow = limit >= 65535;
      for (int p = 0; p < 2048; p++) begin
        if (!overflow && image[p] > limit)
          flagged++;
        if (image[p] > peak) begin
          peak = image[p];
          peak_index = p;
        end
      end

      // Rate trigger of this band and interval
      if (slot.rate_epoch != trigger_epoch_seen[trigger]) begin
        trigger_window[trigger].delete();
        trigger_inserted[trigger] = 0;
        trigger_epoch_seen[trigger] = slot.rate_epoch;
      end
      if (slot.rate_enable && slot.complete) begin
        if (trigger_inserted[trigger] >= WINDOW)
          fired = longint'(count) > ((trimmed_sum(trigger) * longint'(slot.scale)) >> 12);
        trigger_window[trigger].push_back(count);
        if (trigger_window[trigger].size() > WINDOW)
          void'(trigger_window[trigger].pop_front());
        trigger_inserted[trigger]++;
      end
      if (fired)
        fired_count[trigger]++;

      return pack_report(slot.interval, b, fired, overflow, flagged, peak, peak_index % 64, peak_index / 64,
                         image_full_scale, count);
    endfunction

    function int count_range(int band, int first, int last);
      int count = 0;
      for (int i = first; i < last && i < candidates[band].size(); i++)
        if (candidates[band][i].fate != FATE_DROPPED)
          count++;
      return count;
    endfunction

    // Check one report taken at the port
    function bit [63:0] check_report(bit [63:0] word, output ibt_slot slot);
      bit [63:0] expected;
      process_dropped();
      while (slots.size() == 0 && open_boundaries.size() != 0)
        materialize();
      if (slots.size() == 0) begin
        tb_error($sformatf("unexpected report %h: %s", word, describe_report(word)));
        slot = null;
        return word;
      end
      slot = slots.pop_front();
      expected = predict(slot, word[17:0], 0);
      reports_checked++;
      if (verbose)
        $display("[%0.1f us] report %0d of boundary %0d: %s", $realtime / 1000.0, reports_checked, slot.boundary,
                 describe_report(word));
      void'(compare_reports(expected, word, $sformatf("boundary %0d report %0d", slot.boundary, reports_checked)));
      process_dropped();
      return expected;
    endfunction

    // Events not surely started by this cycle may be dropped by an enable that clears now
    function void unsure_after(longint cycle);
      for (int b = 0; b < 2; b++)
        for (int i = short_pointer[b]; i < candidates[b].size(); i++)
          if (candidates[b][i].fate == FATE_SWEPT && candidates[b][i].start_estimate + BOUND_MARGIN >= cycle)
            candidates[b][i].fate = FATE_UNSURE;
    endfunction

    // Events of unsure fate that no report took were dropped
    function void resolve_unsure();
      for (int b = 0; b < 2; b++)
        for (int i = short_pointer[b]; i < candidates[b].size(); i++)
          if (candidates[b][i].fate == FATE_UNSURE) begin
            candidates[b][i].fate = FATE_DROPPED;
            idle_dropped = saturate(idle_dropped + 1, 65535);
          end
    endfunction

    // Counters read from the ring after a status transfer
    function void check_counters(bit [31:0] discarded_seen, bit [31:0] idle_seen, bit [31:0] dropped_seen,
                                 string where);
      if (unsure_other == 0) begin
        tb_check(discarded_seen == discarded, $sformatf("%s: DISCARDED expected %0d, read %0d", where, discarded,
                                                        discarded_seen));
        tb_check(idle_seen == idle_dropped, $sformatf("%s: IDLE_DROPPED expected %0d, read %0d", where, idle_dropped,
                                                      idle_seen));
      end
      else begin
        tb_check(discarded_seen + idle_seen == discarded + idle_dropped + unsure_other,
                 $sformatf("%s: DISCARDED + IDLE_DROPPED expected %0d, read %0d + %0d", where,
                           discarded + idle_dropped + unsure_other, discarded_seen, idle_seen));
        tb_check(discarded_seen >= discarded && idle_seen >= idle_dropped,
                 $sformatf("%s: DISCARDED %0d or IDLE_DROPPED %0d below the %0d and %0d known", where,
                           discarded_seen, idle_seen, discarded, idle_dropped));
      end
      tb_check(dropped_seen == reports_dropped_expected,
               $sformatf("%s: REPORTS_DROPPED expected %0d, read %0d", where, reports_dropped_expected, dropped_seen));
    endfunction
  endclass

endpackage
