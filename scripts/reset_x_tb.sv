// Control outputs after reset

module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 8.333;
  localparam real RING_PERIOD_NS = 80.0;
  localparam real RING_PHASE_NS = 3.1;
  // 48 core cycles (400 ns) cover the core minimum of 40 cycles and the ring minimum of 4 ring cycles
  localparam int RESET_CYCLES = 48;
  // A reset acts at the second edge of its clock, and checking starts half a cycle later
  localparam int ACTING_EDGES = 2;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire evt_ready;
  wire rpt_valid;
  wire [63:0] rpt_data;
  wire ring_out_valid;
  wire ring_out_start;
  wire [15:0] ring_out_data;
  wire [7:0] scan_out;

  hortensia_ibt dut (
    .clk(clk),
    .rst_n(rst_n),
    .evt_valid(1'b0),
    .evt_data(32'd0),
    .evt_ready(evt_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(1'b1),
    .bnd_tick(1'b0),
    .bnd_long(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_start(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Run the clocks asynchronously
  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  int core_edges_in_reset;
  int ring_edges_in_reset;
  int core_checks;
  int ring_checks;
  int unknowns;
  int cycle;
  int ready_cycle = -1;

  always @(posedge clk) if (!rst_n) core_edges_in_reset++;
  always @(posedge ring_clk) if (!ring_rst_n) ring_edges_in_reset++;

  // Check the core's control outputs between edges once its reset has acted
  always @(negedge clk) begin
    if (core_edges_in_reset >= ACTING_EDGES) begin
      core_checks++;
      if ($isunknown({evt_ready, rpt_valid})) begin
        if (unknowns < 8) $display("unknown: %0.1f ns, evt_ready %b, rpt_valid %b", $realtime, evt_ready, rpt_valid);
        unknowns++;
      end
      if (evt_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle;
        $display("reset: evt_ready rises %0d cycles after release", cycle);
      end
    end
  end

  // Check the ring's control outputs between edges once its reset has acted
  always @(negedge ring_clk) begin
    if (ring_edges_in_reset >= ACTING_EDGES) begin
      ring_checks++;
      if ($isunknown({ring_out_valid, ring_out_start})) begin
        if (unknowns < 8) begin
          $display("unknown: %0.1f ns, ring_out_valid %b, ring_out_start %b", $realtime, ring_out_valid, ring_out_start);
        end
        unknowns++;
      end
    end
  end

  initial begin
    int run_cycles;

    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 4000;

    // Hold both resets from power-up, then release them together
    $display("reset: both resets held for %0d core cycles from power-up", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Run with traffic off and count cycles from the release
    $display("reset: released at %0.1f ns, running %0d core cycles", $realtime, run_cycles);
    for (cycle = 0; cycle < run_cycles; cycle++) begin
      @(posedge clk);
      if (cycle % 1000 == 0) $display("reset: cycle %0d, %0d unknown outputs so far", cycle, unknowns);
    end

    $display("reset: %0d core checks, %0d ring checks, %0d unknown", core_checks, ring_checks, unknowns);
    if (ready_cycle < 0) $display("reset: evt_ready never rose");
    if (unknowns != 0 || core_checks == 0 || ring_checks == 0 || ready_cycle < 0) $error("reset: FAIL");
    else $display("reset: PASS");
    $finish;
  end
endmodule
