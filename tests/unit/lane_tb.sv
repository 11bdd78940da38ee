// Update lane bench

module lane_tb;

  localparam int WORDS = 512;
  localparam int SPACING = 5;
  localparam logic [8:0] BAND0_WORD = 9'd37;
  localparam logic [8:0] BAND1_WORD = 9'd300;
  localparam int PIXEL_MAX = 65535;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        read_enable = 1'b0;
  logic [8:0]  read_address = '0;
  logic        clear_data = 1'b0;
  logic [1:0]  mask_bits = '0;
  logic [31:0] pixel_pair;
  logic [1:0]  wrapped;

  int errors = 0;
  int wrap_count [2] = '{0, 0};

  always #4 clk = ~clk;

  ibt_update_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .read_enable  (read_enable),
    .read_address (read_address),
    .clear_data   (clear_data),
    .mask_bits    (mask_bits),
    .pixel_pair   (pixel_pair),
    .wrapped      (wrapped)
  );

  // Count wrapped pulses per band
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown(wrapped)) begin
        $display("FAIL wrapped unknown at %0t", $time);
        errors++;
      end
      for (int b = 0; b < 2; b++) begin
        if (wrapped[b] === 1'b1) begin
          wrap_count[b]++;
        end
      end
    end
  end

  // Issue one read with its write-back and let the write land
  task automatic access(input logic [8:0] address, input logic clear, input logic [1:0] mask);
    read_enable <= 1'b1;
    read_address <= address;
    clear_data <= clear;
    mask_bits <= mask;
    @(posedge clk);
    read_enable <= 1'b0;
    repeat (SPACING - 1) @(posedge clk);
    mask_bits <= '0;
    clear_data <= 1'b0;
  endtask

  // Read a word through an access that adds nothing
  task automatic read_word(input logic [8:0] address, output logic [31:0] data);
    access(address, 1'b0, 2'b00);
    data = pixel_pair;
  endtask

  task automatic expect_word(input string step, input logic [8:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_word(address, data);
    if (data !== expected) begin
      $display("FAIL %s: word %0d = %h, expected %h", step, address, data, expected);
      errors++;
    end
  endtask

  task automatic expect_wraps(input string step, input int band0, input int band1);
    if (wrap_count[0] != band0 || wrap_count[1] != band1) begin
      $display("FAIL %s: wrapped pulses %0d and %0d, expected %0d and %0d", step, wrap_count[0],
               wrap_count[1], band0, band1);
      errors++;
    end
    wrap_count = '{0, 0};
  endtask

  // Bring one pixel of a word to full scale, then one increment past it
  task automatic wrap_pixel(input logic [8:0] address, input int pixel, input int band);
    logic [1:0]  single;
    logic [31:0] top;
    logic [31:0] wrapped_word;

    single = 2'b01 << pixel;
    top = 32'h0003_0003;
    top[16*pixel +: 16] = PIXEL_MAX;
    wrapped_word = top;
    wrapped_word[16*pixel +: 16] = '0;

    // Raise both pixels by 3, then the chosen one to full scale
    repeat (3) access(address, 1'b0, 2'b11);
    for (int n = 3; n < PIXEL_MAX; n++) begin
      access(address, 1'b0, single);
    end
    expect_word($sformatf("word %0d at full scale", address), address, top);
    expect_wraps($sformatf("increments of word %0d below full scale", address), 0, 0);
    $display("word %0d pixel %0d at full scale, no wrapped pulse", address, pixel);

    // Step past full scale
    access(address, 1'b0, single);
    expect_word($sformatf("word %0d after the wrap", address), address, wrapped_word);
    expect_wraps($sformatf("wrap of word %0d", address), band == 0, band == 1);
    $display("word %0d pixel %0d wrapped to 0 with one pulse in band %0d", address, pixel, band);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);

    // Clear the bank and read it back
    for (int a = 0; a < WORDS; a++) begin
      access(a[8:0], 1'b1, 2'b11);
    end
    for (int a = 0; a < WORDS; a++) begin
      expect_word("clear after reset", a[8:0], 32'd0);
    end
    expect_wraps("clear after reset", 0, 0);
    $display("bank cleared and read back");

    // Wrap the low pixel in band 0 and the high pixel in band 1
    wrap_pixel(BAND0_WORD, 0, 0);
    wrap_pixel(BAND1_WORD, 1, 1);

    // Clear both words and check they read zero
    access(BAND0_WORD, 1'b1, 2'b11);
    access(BAND1_WORD, 1'b1, 2'b11);
    expect_word("clear of the band 0 word", BAND0_WORD, 32'd0);
    expect_word("clear of the band 1 word", BAND1_WORD, 32'd0);
    expect_wraps("clears", 0, 0);
    $display("both words cleared");

    if (errors == 0) begin
      $display("PASS lane_tb: two pixels wrapped with their band's pulse, clears read zero");
    end else begin
      $error("lane_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
