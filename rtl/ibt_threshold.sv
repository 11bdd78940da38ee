// Threshold unit

module ibt_threshold (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             count_increment,
  input  logic             count_band,
  input  logic             interval_start,
  input  logic             interval_long,
  input  logic             cfg_update,
  input  logic [1:0][15:0] cfg_open_fraction,
  input  logic [1:0][7:0]  cfg_sigma,
  output logic [3:0][34:0] threshold,
  output logic [3:0][17:0] ended_count,
  output logic             thresholds_ready
);

  localparam logic [17:0] COUNT_MAX = '1;
  localparam logic [5:0]  OPEN_LAST = 6'd7;
  localparam logic [5:0]  ROOT_FIRST = 6'd16;
  localparam logic [5:0]  ROOT_LAST = 6'd39;
  localparam logic [5:0]  FINAL_LAST = 6'd43;

  logic [3:0][17:0] count;
  logic             change;
  logic             busy;
  logic [5:0]       step;
  logic             open_phase;
  logic             variance_phase;
  logic             root_phase;
  logic             open_last;
  logic             root_last;
  logic             final_last;
  logic [1:0][15:0] closed_fraction;
  logic [1:0][1:0]  digit;
  logic             work_enable;
  logic             root_enable;
  logic             threshold_enable;
  logic             work_clk;
  logic             root_clk;
  logic             threshold_clk;
  logic [3:0][53:0] work;
  logic [3:0][25:0] remainder;
  logic [3:0][23:0] root;
  logic [3:0][33:0] multiplicand;
  logic [3:0][35:0] partial;
  logic [3:0][38:0] sum;
  logic [3:0][52:0] stepped;
  logic [3:0][27:0] trial_remainder;
  logic [3:0][28:0] difference;

  // Count events per band and interval
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      ended_count <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (interval_start && (i < 2 || interval_long)) begin
          ended_count[i] <= count[i];
          count[i] <= {17'd0, count_increment && (count_band == i[0])};
        end else if (count_increment && (count_band == i[0]) && (count[i] != COUNT_MAX)) begin
          count[i] <= count[i] + 18'd1;
        end
      end
    end
  end

  // Restart all four computations on any change
  assign change = count_increment || interval_start || cfg_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (change) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= !final_last;
      step <= step + 6'd1;
    end
  end

  // Keep the scan waiting in the cycle a transfer lands
  assign thresholds_ready = !busy && !cfg_update;

  // Decode the phases
  assign open_phase = (step <= OPEN_LAST);
  assign variance_phase = (step > OPEN_LAST) && (step < ROOT_FIRST);
  assign root_phase = (step >= ROOT_FIRST) && (step <= ROOT_LAST);
  assign open_last = busy && (step == OPEN_LAST);
  assign root_last = busy && (step == ROOT_LAST);
  assign final_last = (step == FINAL_LAST);

  // Select two multiplier bits a step for each band
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      closed_fraction[b] = 16'd0 - cfg_open_fraction[b];
      if (open_phase) begin
        digit[b] = cfg_open_fraction[b][2*step[2:0] +: 2];
      end else if (variance_phase) begin
        digit[b] = closed_fraction[b][2*step[2:0] +: 2];
      end else begin
        digit[b] = cfg_sigma[b][2*step[1:0] +: 2];
      end
    end
  end

  // Gate the work, root and threshold registers, open in reset so that every simulator applies it
  assign work_enable = change || busy || !rst_n;
  assign root_enable = change || (busy && root_phase) || !rst_n;
  assign threshold_enable = open_last || (busy && final_last) || !rst_n;

  ibt_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (work_enable),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  ibt_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_enable),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  ibt_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (threshold_enable),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  // Multiply two bits a step, shifting the product right
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (open_phase) begin
        multiplicand[i] = {16'd0, count[i]};
      end else if (variance_phase) begin
        multiplicand[i] = threshold[i][33:0];
      end else begin
        multiplicand[i] = {10'd0, root[i]};
      end
      partial[i] = (digit[i%2][0] ? {2'd0, multiplicand[i]} : 36'd0)
                 + (digit[i%2][1] ? {1'b0, multiplicand[i], 1'b0} : 36'd0);
      sum[i] = {1'b0, work[i][53:16]} + {3'd0, partial[i]};
      stepped[i] = {sum[i], work[i][15:2]};
    end
  end

  // Take one root bit a step from the radicand
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      trial_remainder[i] = {remainder[i], work[i][47:46]};
      difference[i] = {1'b0, trial_remainder[i]} - {3'd0, root[i], 2'b01};
    end
  end

  // Step the product and the radicand
  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (change || open_last) begin
          work[i] <= '0;
        end else if (root_last) begin
          work[i] <= {threshold[i][33:0], 20'd0};
        end else if (root_phase) begin
          work[i] <= {work[i][51:0], 2'b00};
        end else begin
          work[i] <= {1'b0, stepped[i]};
        end
      end
    end
  end

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      root <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (change) begin
          remainder[i] <= '0;
          root[i] <= '0;
        end else if (difference[i][28]) begin
          remainder[i] <= trial_remainder[i][25:0];
          root[i] <= {root[i][22:0], 1'b0};
        end else begin
          remainder[i] <= difference[i][25:0];
          root[i] <= {root[i][22:0], 1'b1};
        end
      end
    end
  end

  // Hold the open product, then the threshold
  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (open_last) begin
          threshold[i] <= {1'b0, stepped[i][33:0]};
        end else begin
          threshold[i] <= stepped[i][46:12];
        end
      end
    end
  end

endmodule
