// Boundary scan bench

module scan_tb;

  localparam int WORDS = 512;
  localparam int SPACING = 4;
  localparam int PIXELS = 2048;
  localparam logic [34:0] AT_EDGE = 35'd65535 << 16;
  localparam logic [34:0] BELOW_EDGE = AT_EDGE - 35'd1;
  localparam logic [34:0] DR2_THRESHOLD = 35'h1038918BF;
  localparam logic [34:0] LOW_THRESHOLD = 35'd1000 << 16;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_read = 1'b0;
  logic             read_long = 1'b0;
  logic [8:0]       read_address = '0;
  logic             interval_start = 1'b0;
  logic             interval_long = 1'b0;
  logic [3:0][34:0] threshold = '0;
  logic [127:0]     short_pixels = '0;
  logic [127:0]     long_pixels = '0;
  logic             result_valid;
  logic             result_interval;
  logic             result_band;
  logic             result_overflow;
  logic [11:0]      result_flagged;
  logic [15:0]      result_peak;
  logic [5:0]       result_peak_x;
  logic [4:0]       result_peak_y;
  logic             result_full_scale;
  logic             scan_done;

  int errors = 0;
  int results [4];
  logic [1:0][1:0]       got_overflow;
  logic [1:0][1:0][11:0] got_flagged;
  logic [1:0][1:0][15:0] got_peak;
  logic [1:0][1:0][10:0] got_index;

  always #4 clk = ~clk;

  ibt_image_scan dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_read         (scan_read),
    .read_long         (read_long),
    .read_address      (read_address),
    .interval_start    (interval_start),
    .interval_long     (interval_long),
    .threshold         (threshold),
    .short_pixels      (short_pixels),
    .long_pixels       (long_pixels),
    .short_wrapped     (8'd0),
    .long_wrapped      (8'd0),
    .result_valid      (result_valid),
    .result_interval   (result_interval),
    .result_band       (result_band),
    .result_overflow   (result_overflow),
    .result_flagged    (result_flagged),
    .result_peak       (result_peak),
    .result_peak_x     (result_peak_x),
    .result_peak_y     (result_peak_y),
    .result_full_scale (result_full_scale),
    .scan_done         (scan_done)
  );

  // Pixel of image m (0 short, 1 long) in band b at index 64*y + x
  function automatic logic [15:0] pixel(input int m, input int b, input int index);
    int key;
    key = (index * 7 + 13 * m + 29 * b) % 101;
    if (key == 3 || key == 50) begin
      return 16'hFFFF;
    end else if (key == 4) begin
      return 16'hFFFE;
    end else if (key == 5) begin
      return 16'd1000;
    end else if (key == 6) begin
      return 16'd906;
    end
    return 16'(key * 3);
  endfunction

  // Collect the four results of a scan
  always @(posedge clk) begin
    if (rst_n && result_valid === 1'b1) begin
      results[2*int'(result_interval) + int'(result_band)]++;
      got_overflow[result_interval][result_band] <= result_overflow;
      got_flagged[result_interval][result_band] <= result_flagged;
      got_peak[result_interval][result_band] <= result_peak;
      got_index[result_interval][result_band] <= {result_peak_y, result_peak_x};
    end
  end

  // Scan every word, one read each SPACING cycles, the pixels held from the read on
  task automatic scan(input logic [3:0][34:0] thresholds);
    threshold <= thresholds;
    results = '{0, 0, 0, 0};
    for (int a = 0; a < WORDS; a++) begin
      scan_read <= 1'b1;
      read_long <= 1'b1;
      read_address <= a[8:0];
      interval_start <= (a == 0);
      interval_long <= (a == 0);
      @(posedge clk);
      scan_read <= 1'b0;
      interval_start <= 1'b0;
      interval_long <= 1'b0;
      for (int j = 0; j < 8; j++) begin
        short_pixels[16*j +: 16] <= pixel(0, a / 256, (a % 256) * 8 + j);
        long_pixels[16*j +: 16] <= pixel(1, a / 256, (a % 256) * 8 + j);
      end
      repeat (SPACING - 1) @(posedge clk);
    end
    repeat (20) @(posedge clk);
  endtask

  // Compare each image's result with the count taken here
  task automatic check_scan(input string name, input logic [3:0][34:0] thresholds);
    scan(thresholds);
    for (int i = 0; i < 4; i++) begin
      int          m;
      int          b;
      logic [15:0] limit;
      logic        overflow;
      int          flagged;
      logic [15:0] peak;
      int          peak_index;

      m = i / 2;
      b = i % 2;
      limit = thresholds[2*m + b][31:16];
      overflow = thresholds[2*m + b][34:16] >= 19'd65535;
      flagged = 0;
      peak = 0;
      peak_index = 0;
      for (int n = 0; n < PIXELS; n++) begin
        if (!overflow && pixel(m, b, n) > limit) begin
          flagged++;
        end
        if (pixel(m, b, n) > peak) begin
          peak = pixel(m, b, n);
          peak_index = n;
        end
      end

      if (results[i] != 1) begin
        $display("FAIL %s: image %0d gave %0d results", name, i, results[i]);
        errors++;
      end else if (got_overflow[m][b] !== overflow || got_flagged[m][b] !== 12'(flagged)
                   || got_peak[m][b] !== peak || got_index[m][b] !== 11'(peak_index)) begin
        $display("FAIL %s: image %0d overflow %b flagged %0d peak %0d at %0d, expected %b %0d %0d at %0d", name,
                 i, got_overflow[m][b], got_flagged[m][b], got_peak[m][b], got_index[m][b], overflow, flagged,
                 peak, peak_index);
        errors++;
      end
      $display("%s: image %0d overflow %b flagged %0d peak %0d", name, i, got_overflow[m][b], got_flagged[m][b],
               got_peak[m][b]);
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);

    // Thresholds listed from long band 1 down to short band 0
    check_scan("at the edge", {AT_EDGE, AT_EDGE, AT_EDGE, AT_EDGE});
    check_scan("below the edge", {BELOW_EDGE, BELOW_EDGE, BELOW_EDGE, BELOW_EDGE});
    check_scan("DR-2 threshold in the long images", {DR2_THRESHOLD, DR2_THRESHOLD, BELOW_EDGE, LOW_THRESHOLD});
    check_scan("largest threshold", {35'h7FFFFFFFF, AT_EDGE + 35'd1, LOW_THRESHOLD, BELOW_EDGE});

    if (errors == 0) begin
      $display("PASS scan_tb: four scans, overflow and flags as expected at and below the edge");
    end else begin
      $error("scan_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
