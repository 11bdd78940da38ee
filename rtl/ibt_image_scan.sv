// Boundary image scan

module ibt_image_scan (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             scan_read,
  input  logic             read_long,
  input  logic [8:0]       read_address,
  input  logic             interval_start,
  input  logic             interval_long,
  input  logic [3:0][34:0] threshold,
  input  logic [127:0]     short_pixels,
  input  logic [127:0]     long_pixels,
  input  logic [7:0]       short_wrapped,
  input  logic [7:0]       long_wrapped,
  output logic             result_valid,
  output logic             result_interval,
  output logic             result_band,
  output logic             result_overflow,
  output logic [11:0]      result_flagged,
  output logic [15:0]      result_peak,
  output logic [5:0]       result_peak_x,
  output logic [4:0]       result_peak_y,
  output logic             result_full_scale,
  output logic             scan_done
);

  // Image m is 0 for the short interval and 1 for the long one
  logic                  scan_clk;
  logic                  scan_enable;
  logic [3:0]            wrapped_sticky;
  logic [3:0]            wrapped_set;
  logic [3:0][15:0]      limit;
  logic [3:0]            overflow;
  logic [3:0]            full_scale;
  logic                  read_valid;
  logic                  read_is_long;
  logic [8:0]            read_word;
  logic                  data_valid;
  logic                  data_long;
  logic [8:0]            data_word;
  logic [1:0][7:0][15:0] pixel;
  logic [1:0][15:0]      data_limit;
  logic [1:0]            data_overflow;
  logic                  pair_valid;
  logic                  pair_long;
  logic [8:0]            pair_word;
  logic [1:0][7:0]       pair_flag;
  logic [1:0][3:0][15:0] pair_value;
  logic [1:0][3:0]       pair_index;
  logic                  quad_valid;
  logic                  quad_long;
  logic [8:0]            quad_word;
  logic [1:0][3:0]       flag_count;
  logic [1:0][3:0]       quad_count;
  logic [1:0][1:0][15:0] quad_value;
  logic [1:0][1:0][1:0]  quad_index;
  logic                  word_valid;
  logic                  word_long;
  logic [8:0]            word_word;
  logic [1:0][3:0]       word_count;
  logic [1:0][15:0]      word_value;
  logic [1:0][2:0]       word_index;
  logic                  word_first;
  logic                  word_last;
  logic [1:0][11:0]      flagged;
  logic [1:0][15:0]      peak;
  logic [1:0][5:0]       peak_x;
  logic [1:0][4:0]       peak_y;
  logic [1:0][11:0]      flagged_next;
  logic [1:0][15:0]      peak_next;
  logic [1:0][5:0]       peak_x_next;
  logic [1:0][4:0]       peak_y_next;
  logic                  long_pending;
  logic                  long_band;
  logic [11:0]           long_flagged;
  logic [15:0]           long_peak;
  logic [5:0]            long_peak_x;
  logic [4:0]            long_peak_y;
  logic                  long_overflow;
  logic                  long_full_scale;

  // Collect wrapped increments per image until its boundary
  always_comb begin
    wrapped_set = '0;
    for (int k = 0; k < 4; k++) begin
      wrapped_set[0] = wrapped_set[0] | short_wrapped[2*k];
      wrapped_set[1] = wrapped_set[1] | short_wrapped[2*k+1];
      wrapped_set[2] = wrapped_set[2] | long_wrapped[2*k];
      wrapped_set[3] = wrapped_set[3] | long_wrapped[2*k+1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrapped_sticky <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (interval_start & (i < 2 | interval_long)) begin
          wrapped_sticky[i] <= 1'b0;
        end else begin
          wrapped_sticky[i] <= wrapped_sticky[i] | wrapped_set[i];
        end
      end
    end
  end

  // Run the scan clock from the first read to the last result
  assign scan_enable = scan_read | read_valid | data_valid | pair_valid | quad_valid | word_valid | long_pending | result_valid;

  ibt_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (scan_enable),
    .scan_en   (scan_en),
    .gated_clk (scan_clk)
  );

  // Take the thresholds of the ending intervals
  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= '0;
      overflow <= '0;
      full_scale <= '0;
    end else if (interval_start) begin
      for (int i = 0; i < 4; i++) begin
        if (i < 2 | interval_long) begin
          limit[i] <= threshold[i][31:16];
          overflow[i] <= threshold[i][34:16] >= 19'd65535;
          full_scale[i] <= wrapped_sticky[i];
        end
      end
    end
  end

  // Align the word address and the band's thresholds with the lane capture
  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_is_long <= 1'b0;
      read_word <= '0;
      data_valid <= 1'b0;
      data_long <= 1'b0;
      data_word <= '0;
      data_limit <= '0;
      data_overflow <= '0;
    end else begin
      read_valid <= scan_read;
      read_is_long <= read_long;
      read_word <= read_address;
      data_valid <= read_valid;
      data_long <= read_is_long;
      data_word <= read_word;
      for (int m = 0; m < 2; m++) begin
        data_limit[m] <= limit[2*m + int'(read_word[8])];
        data_overflow[m] <= overflow[2*m + int'(read_word[8])];
      end
    end
  end

  // Compare each pixel with its threshold and pick the larger of each pair
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      pixel[0][j] = short_pixels[16*j +: 16];
      pixel[1][j] = long_pixels[16*j +: 16];
    end
  end

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_long <= 1'b0;
      pair_word <= '0;
      pair_flag <= '0;
      pair_value <= '0;
      pair_index <= '0;
    end else begin
      pair_valid <= data_valid;
      pair_long <= data_long;
      pair_word <= data_word;
      for (int m = 0; m < 2; m++) begin
        for (int j = 0; j < 8; j++) begin
          pair_flag[m][j] <= ~data_overflow[m] & (pixel[m][j] > data_limit[m]);
        end
        for (int q = 0; q < 4; q++) begin
          pair_index[m][q] <= pixel[m][2*q+1] > pixel[m][2*q];
          pair_value[m][q] <= (pixel[m][2*q+1] > pixel[m][2*q]) ? pixel[m][2*q+1] : pixel[m][2*q];
        end
      end
    end
  end

  // Count the flags and reduce the pairs to two candidates
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      flag_count[m] = '0;
      for (int j = 0; j < 8; j++) begin
        flag_count[m] = flag_count[m] + {3'd0, pair_flag[m][j]};
      end
    end
  end

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      quad_long <= 1'b0;
      quad_word <= '0;
      quad_count <= '0;
      quad_value <= '0;
      quad_index <= '0;
    end else begin
      quad_valid <= pair_valid;
      quad_long <= pair_long;
      quad_word <= pair_word;
      for (int m = 0; m < 2; m++) begin
        quad_count[m] <= flag_count[m];
        for (int r = 0; r < 2; r++) begin
          if (pair_value[m][2*r+1] > pair_value[m][2*r]) begin
            quad_value[m][r] <= pair_value[m][2*r+1];
            quad_index[m][r] <= {1'b1, pair_index[m][2*r+1]};
          end else begin
            quad_value[m][r] <= pair_value[m][2*r];
            quad_index[m][r] <= {1'b0, pair_index[m][2*r]};
          end
        end
      end
    end
  end

  // Reduce to the largest pixel of the word
  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_long <= 1'b0;
      word_word <= '0;
      word_count <= '0;
      word_value <= '0;
      word_index <= '0;
    end else begin
      word_valid <= quad_valid;
      word_long <= quad_long;
      word_word <= quad_word;
      word_count <= quad_count;
      for (int m = 0; m < 2; m++) begin
        if (quad_value[m][1] > quad_value[m][0]) begin
          word_value[m] <= quad_value[m][1];
          word_index[m] <= {1'b1, quad_index[m][1]};
        end else begin
          word_value[m] <= quad_value[m][0];
          word_index[m] <= {1'b0, quad_index[m][0]};
        end
      end
    end
  end

  // Accumulate the count and keep the first largest pixel of each image
  assign word_first = (word_word[7:0] == 8'd0);
  assign word_last = (word_word[7:0] == 8'd255);

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (word_first) begin
        flagged_next[m] = {8'd0, word_count[m]};
      end else begin
        flagged_next[m] = flagged[m] + {8'd0, word_count[m]};
      end
      if (word_first | (word_value[m] > peak[m])) begin
        peak_next[m] = word_value[m];
        peak_x_next[m] = {word_word[2:0], word_index[m]};
        peak_y_next[m] = word_word[7:3];
      end else begin
        peak_next[m] = peak[m];
        peak_x_next[m] = peak_x[m];
        peak_y_next[m] = peak_y[m];
      end
    end
  end

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      flagged <= '0;
      peak <= '0;
      peak_x <= '0;
      peak_y <= '0;
    end else if (word_valid) begin
      flagged <= flagged_next;
      peak <= peak_next;
      peak_x <= peak_x_next;
      peak_y <= peak_y_next;
    end
  end

  // Offer the short result at the end of each band, the long one a cycle later
  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_interval <= 1'b0;
      result_band <= 1'b0;
      result_overflow <= 1'b0;
      result_flagged <= '0;
      result_peak <= '0;
      result_peak_x <= '0;
      result_peak_y <= '0;
      result_full_scale <= 1'b0;
      scan_done <= 1'b0;
    end else if (word_valid & word_last) begin
      result_valid <= 1'b1;
      result_interval <= 1'b0;
      result_band <= word_word[8];
      result_overflow <= overflow[int'(word_word[8])];
      result_flagged <= flagged_next[0];
      result_peak <= peak_next[0];
      result_peak_x <= peak_x_next[0];
      result_peak_y <= peak_y_next[0];
      result_full_scale <= full_scale[int'(word_word[8])];
      scan_done <= word_word[8] & ~word_long;
    end else if (long_pending) begin
      result_valid <= 1'b1;
      result_interval <= 1'b1;
      result_band <= long_band;
      result_overflow <= long_overflow;
      result_flagged <= long_flagged;
      result_peak <= long_peak;
      result_peak_x <= long_peak_x;
      result_peak_y <= long_peak_y;
      result_full_scale <= long_full_scale;
      scan_done <= long_band;
    end else begin
      result_valid <= 1'b0;
      scan_done <= 1'b0;
    end
  end

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      long_pending <= 1'b0;
      long_band <= 1'b0;
      long_overflow <= 1'b0;
      long_flagged <= '0;
      long_peak <= '0;
      long_peak_x <= '0;
      long_peak_y <= '0;
      long_full_scale <= 1'b0;
    end else if (word_valid & word_last) begin
      long_pending <= word_long;
      long_band <= word_word[8];
      long_overflow <= overflow[2 + int'(word_word[8])];
      long_flagged <= flagged_next[1];
      long_peak <= peak_next[1];
      long_peak_x <= peak_x_next[1];
      long_peak_y <= peak_y_next[1];
      long_full_scale <= full_scale[2 + int'(word_word[8])];
    end else begin
      long_pending <= 1'b0;
    end
  end

endmodule
