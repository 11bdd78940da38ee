// Scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import scan_chains::*;

  localparam real PERIOD_NS = 40.0;
  localparam int ALTERNATING_BITS = 32;
  localparam int RANDOM_BITS = 64;
  localparam int PATTERN_BITS = ALTERNATING_BITS + RANDOM_BITS;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = 'x;
  wire [7:0] scan_out;
  wire evt_ready;
  wire rpt_valid;
  wire [63:0] rpt_data;
  wire ring_out_valid;
  wire ring_out_start;
  wire [15:0] ring_out_data;

  hortensia_ibt dut (
    .clk(clk),
    .rst_n(1'b1),
    .evt_valid(1'b0),
    .evt_data(32'd0),
    .evt_ready(evt_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(1'b1),
    .bnd_tick(1'b0),
    .bnd_long(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_start(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks in phase at the shift rate
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) ring_clk = ~ring_clk;

  bit pattern[CHAINS][PATTERN_BITS];
  int errors[CHAINS];
  int checked[CHAINS];

  initial begin
    int seed;
    int longest;
    int failed;

    // Build an alternating head and a random word for every chain
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        if (bit_index < ALTERNATING_BITS) pattern[chain][bit_index] = (bit_index + chain) % 2;
        else pattern[chain][bit_index] = $urandom_range(1);
      end
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    $display("shift: %0d cycles at %0.1f ns, longest chain %0d", longest + PATTERN_BITS, PERIOD_NS, longest);

    // Drive each bit at the falling edge and compare the chain outputs just before it
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        if (LENGTH[chain] == 0) continue;
        index = cycle - LENGTH[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][index] ^ INVERTED[chain])) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: cycle %0d, scan_out %b, expected bit %0d = %b", chain, cycle, scan_out[chain],
                       index, pattern[chain][index] ^ INVERTED[chain]);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 250 == 0) $display("shift: cycle %0d", cycle);
    end

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] == 0) begin
        $display("chain %0d: not simulated", chain);
        failed++;
      end else if (errors[chain] != 0 || checked[chain] != PATTERN_BITS) begin
        $display("chain %0d: FAIL, %0d of %0d bits wrong after %0d flip-flops", chain, errors[chain], checked[chain],
                 LENGTH[chain]);
        failed++;
      end else begin
        $display("chain %0d: %0d bits out after exactly %0d shifts", chain, checked[chain], LENGTH[chain]);
      end
    end
    if (failed != 0) $error("shift: FAIL, %0d chains", failed);
    else $display("shift: PASS");
    $finish;
  end
endmodule
