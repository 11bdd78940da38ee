// Rate trigger

module ibt_rate_trigger #(
  parameter int WINDOW = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        imaging,
  input  logic [15:0] scale,
  input  logic        bin_end,
  input  logic [17:0] bin_count,
  output logic        fired
);

  localparam logic [5:0] WINDOW_SIZE = 6'(WINDOW);
  localparam logic [5:0] MULTIPLY_LAST = 6'd15;

  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    DECIDE,
    PASS
  } state_t;

  state_t                   state;
  logic [5:0]               step;
  logic                     complete;
  logic                     bin_complete;
  logic                     compared;
  logic                     inserting;
  logic [5:0]               fill;
  logic                     full;
  logic                     armed;
  logic                     decide;
  logic                     insert;
  logic                     start_pass;
  logic                     tap_valid;
  logic                     shift;
  logic                     window_clk;
  logic                     work_enable;
  logic                     work_clk;
  logic [WINDOW-1:0][17:0]  window;
  logic [17:0]              tap;
  logic [38:0]              product;
  logic [23:0]              product_sum;
  logic                     exceeded;
  logic [3:0][17:0]         top;
  logic [3:0]               top_valid;
  logic [3:0]               above;
  logic [3:0]               above_upper;
  logic [3:0][17:0]         top_upper;
  logic [3:0]               top_valid_upper;
  logic [17:0]              middle;
  logic                     middle_valid;
  logic [1:0][17:0]         bottom;
  logic [1:0]               bottom_valid;
  logic [1:0]               below;
  logic [1:0]               below_upper;
  logic [1:0][17:0]         bottom_upper;
  logic [1:0]               bottom_valid_upper;
  logic [17:0]              trimmed;
  logic                     trimmed_valid;
  logic [22:0]              trimmed_sum;

  // Track whether imaging covers the whole bin
  assign bin_complete = complete && imaging;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else if (bin_end) begin
      complete <= imaging;
    end else if (!imaging) begin
      complete <= 1'b0;
    end
  end

  // Sequence each bin end: multiply, decide and insert, then pass over the window.
  // The pass takes one cycle more than the window, for the last entry to leave the middle register.
  assign full = (fill == WINDOW_SIZE);
  assign armed = full;
  assign decide = (state == DECIDE);
  assign insert = decide && inserting && enable;
  assign start_pass = insert && (fill >= WINDOW_SIZE - 6'd1);
  assign tap_valid = (state == PASS) && (step < WINDOW_SIZE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      compared <= 1'b0;
      inserting <= 1'b0;
    end else if (bin_end) begin
      state <= MULTIPLY;
      step <= '0;
      compared <= enable && armed && bin_complete;
      inserting <= enable && bin_complete;
    end else begin
      case (state)
        MULTIPLY: begin
          step <= step + 6'd1;
          if (step == MULTIPLY_LAST) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          step <= '0;
          state <= start_pass ? PASS : IDLE;
        end
        PASS: begin
          step <= step + 6'd1;
          if (step == WINDOW_SIZE || !enable) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (!enable) begin
        inserting <= 1'b0;
      end
    end
  end

  // Count the entries since the trigger was enabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (!enable) begin
      fill <= '0;
    end else if (insert && !full) begin
      fill <= fill + 6'd1;
    end
  end

  // Shift the new count in at the head, or rotate the window during the pass. Both gates here stay
  // open in reset, so that a simulator with no reset edge still applies the reset.
  assign shift = insert || tap_valid || !rst_n;
  assign tap = window[WINDOW-1];

  ibt_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window[0] <= decide ? bin_count : tap;
      for (int j = 1; j < WINDOW; j++) begin
        window[j] <= window[j-1];
      end
    end
  end

  // Gate the arithmetic between bins
  assign work_enable = bin_end || (state != IDLE) || !rst_n;

  ibt_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (work_enable),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  // Multiply the trimmed sum by the scale, one bit a cycle
  assign product_sum = {1'b0, product[38:16]} + (product[0] ? {1'b0, trimmed_sum} : 24'd0);

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (bin_end) begin
      product <= {23'd0, scale};
    end else begin
      product <= {product_sum, product[15:1]};
    end
  end

  assign exceeded = ({9'd0, bin_count} > product[38:12]);

  // Decide on the bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fired <= 1'b0;
    end else if (bin_end) begin
      fired <= 1'b0;
    end else if (decide) begin
      fired <= compared && exceeded;
    end
  end

  // Keep the four highest entries; pass the rest on
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      above[k] = !top_valid[k] || (tap > top[k]);
    end
  end

  assign above_upper = {above[2:0], 1'b0};
  assign top_upper = {top[2:0], tap};
  assign top_valid_upper = {top_valid[2:0], 1'b1};

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      top <= '0;
      top_valid <= '0;
      middle <= '0;
      middle_valid <= 1'b0;
    end else if (start_pass) begin
      top_valid <= '0;
      middle_valid <= 1'b0;
    end else begin
      middle <= above[3] ? top[3] : tap;
      middle_valid <= tap_valid && (!above[3] || top_valid[3]);
      if (tap_valid) begin
        for (int k = 0; k < 4; k++) begin
          if (above[k]) begin
            top[k] <= above_upper[k] ? top_upper[k] : tap;
            top_valid[k] <= !above_upper[k] || top_valid_upper[k];
          end
        end
      end
    end
  end

  // Keep the two lowest of the rest
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      below[k] = !bottom_valid[k] || (middle < bottom[k]);
    end
    below_upper = {below[0], 1'b0};
    bottom_upper = {bottom[0], middle};
    bottom_valid_upper = {bottom_valid[0], 1'b1};
    trimmed = below[1] ? bottom[1] : middle;
    trimmed_valid = middle_valid && (!below[1] || bottom_valid[1]);
  end

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      bottom <= '0;
      bottom_valid <= '0;
    end else if (start_pass) begin
      bottom_valid <= '0;
    end else if (middle_valid) begin
      for (int k = 0; k < 2; k++) begin
        if (below[k]) begin
          bottom[k] <= below_upper[k] ? bottom_upper[k] : middle;
          bottom_valid[k] <= !below_upper[k] || bottom_valid_upper[k];
        end
      end
    end
  end

  // Add up what remains
  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      trimmed_sum <= '0;
    end else if (start_pass) begin
      trimmed_sum <= '0;
    end else if (trimmed_valid) begin
      trimmed_sum <= trimmed_sum + {5'd0, trimmed};
    end
  end

endmodule
