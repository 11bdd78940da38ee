// Sweep sequencer

module ibt_sweep_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bnd_tick,
  input  logic        bnd_long,
  input  logic        head_valid,
  input  logic        head_keep,
  input  logic        head_band,
  input  logic [5:0]  head_column,
  input  logic [4:0]  head_row,
  output logic        take,
  input  logic        imaging,
  input  logic        thresholds_ready,
  input  logic        mask_busy,
  output logic        read_short,
  output logic        read_long,
  output logic [8:0]  read_address,
  output logic        clear_data,
  output logic        scan_read,
  output logic        fetch_valid,
  output logic [5:0]  fetch_row,
  output logic [5:0]  fetch_column,
  output logic        interval_start,
  output logic        interval_long,
  output logic        count_increment,
  output logic        count_band,
  output logic        clearing,
  output logic        idle,
  output logic [15:0] boundary_count
);

  typedef enum logic [1:0] {
    CLEAR = 2'd0,
    IDLE  = 2'd1,
    SWEEP = 2'd2,
    SCAN  = 2'd3
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [8:0]  counter;
  logic [8:0]  counter_next;
  logic [1:0]  lead;
  logic [1:0]  lead_next;
  logic        prefetched;
  logic        prefetched_next;
  logic        tick;
  logic        tick_long;
  logic        boundary_pending;
  logic        pending_long;
  logic        pending;
  logic        pending_is_long;
  logic        scan_long;
  logic        tail_first;
  logic        tail_second;
  logic        tail_empty;
  logic        next_valid;
  logic        next_band;
  logic [5:0]  next_column;
  logic [4:0]  next_row;
  logic [5:0]  column;
  logic [4:0]  row;
  logic        start_scan;
  logic        start_sweep;
  logic        fetch_first;
  logic        fetch_next;
  logic [4:0]  sweep_row;

  // Register the boundary inputs at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick <= 1'b0;
      tick_long <= 1'b0;
    end else begin
      tick <= bnd_tick;
      tick_long <= bnd_tick & bnd_long;
    end
  end

  // Decode the command of this cycle from the state
  assign read_short = (state != IDLE);
  assign read_long = (state == CLEAR) | (state == SWEEP) | ((state == SCAN) & scan_long);
  assign read_address = counter;
  assign clear_data = (state != SWEEP);
  assign scan_read = (state == SCAN);
  assign clearing = (state == CLEAR);

  // Merge ticks into one pending boundary
  assign pending = boundary_pending | tick;
  assign pending_is_long = pending_long | tick_long;
  assign tail_empty = ~tail_first & ~tail_second;
  assign idle = (state == IDLE) & ~next_valid & tail_empty & ~pending;

  // Take the queue head when the next-event slot is free
  assign take = head_valid & ~next_valid & ~mask_busy;

  // Choose the next state and counter
  always_comb begin
    state_next = state;
    counter_next = counter;
    lead_next = lead;
    prefetched_next = prefetched;
    start_scan = 1'b0;
    start_sweep = 1'b0;
    fetch_first = 1'b0;
    fetch_next = 1'b0;
    case (state)
      CLEAR: begin
        counter_next = counter + 9'd1;
        if (counter == 9'd511) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (pending) begin
          lead_next = 2'd0;
          if (tail_empty & thresholds_ready) begin
            start_scan = 1'b1;
          end
        end else if (lead == 2'd3) begin
          start_sweep = 1'b1;
        end else if (lead != 2'd0) begin
          lead_next = lead + 2'd1;
        end else if (next_valid) begin
          fetch_first = 1'b1;
          lead_next = 2'd1;
        end
      end
      SWEEP: begin
        counter_next = {counter[8], counter[7:0] + 8'd1};
        if (counter[2:0] == 3'd4) begin
          if (counter[7:3] == 5'd31) begin
            fetch_first = next_valid;
            prefetched_next = next_valid;
          end else begin
            fetch_next = 1'b1;
          end
        end
        if (counter[7:0] == 8'd255) begin
          prefetched_next = 1'b0;
          if (~pending & prefetched) begin
            start_sweep = 1'b1;
          end else begin
            state_next = IDLE;
          end
        end
      end
      SCAN: begin
        counter_next = counter + 9'd1;
        if (counter == 9'd511) begin
          state_next = IDLE;
        end
      end
    endcase
    if (start_scan) begin
      state_next = SCAN;
      counter_next = 9'd0;
    end
    if (start_sweep) begin
      state_next = SWEEP;
      counter_next = {next_band, 8'd0};
      lead_next = 2'd0;
    end
  end

  // Advance the state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      counter <= '0;
      lead <= '0;
      prefetched <= 1'b0;
      scan_long <= 1'b0;
      tail_first <= 1'b0;
      tail_second <= 1'b0;
    end else begin
      state <= state_next;
      counter <= counter_next;
      lead <= lead_next;
      prefetched <= prefetched_next;
      tail_first <= read_short;
      tail_second <= tail_first;
      if (start_scan) begin
        scan_long <= pending_is_long;
      end
    end
  end

  // Hold one boundary until its scan starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_pending <= 1'b0;
      pending_long <= 1'b0;
      boundary_count <= '0;
    end else begin
      boundary_pending <= pending & ~start_scan;
      pending_long <= pending_is_long & ~start_scan;
      if (interval_start) begin
        boundary_count <= boundary_count + 16'd1;
      end
    end
  end

  // Hold the event taken for the next sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_band <= 1'b0;
      next_column <= '0;
      next_row <= '0;
    end else if (take & imaging & head_keep) begin
      next_valid <= 1'b1;
      next_band <= head_band;
      next_column <= head_column;
      next_row <= head_row;
    end else if (start_sweep) begin
      next_valid <= 1'b0;
    end
  end

  // Keep the event of the running sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      row <= '0;
    end else if (start_sweep) begin
      column <= next_column;
      row <= next_row;
    end
  end

  // Request each mask row three cycles ahead of its first step
  assign sweep_row = row + counter[7:3] + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_row <= '0;
      fetch_column <= '0;
    end else begin
      fetch_valid <= fetch_first | fetch_next;
      if (fetch_first) begin
        fetch_row <= {next_band, next_row};
        fetch_column <= next_column;
      end else if (fetch_next) begin
        fetch_row <= {counter[8], sweep_row};
        fetch_column <= column;
      end
    end
  end

  // Mark the first cycle of each scan and each sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_start <= 1'b0;
      interval_long <= 1'b0;
      count_increment <= 1'b0;
      count_band <= 1'b0;
    end else begin
      interval_start <= start_scan;
      interval_long <= start_scan & pending_is_long;
      count_increment <= start_sweep;
      count_band <= next_band;
    end
  end

endmodule
