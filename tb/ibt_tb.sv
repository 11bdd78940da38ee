// Hortensia-IBT top-level testbench

module ibt_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ibt_tb_pkg::*;
  import ibt_tb_tests_pkg::*;

  real period_ns = 8.333;
  real ring_period_ns = 80.0;
  real watchdog_us = 4000.0;
  string test_name = "workload";
  ibt_tests tests;

  ibt_tb_ports ports();

  hortensia_ibt dut (
    .clk(ports.clk),
    .rst_n(ports.rst_n),
    .evt_valid(ports.evt_valid),
    .evt_data(ports.evt_data),
    .evt_ready(ports.evt_ready),
    .rpt_valid(ports.rpt_valid),
    .rpt_data(ports.rpt_data),
    .rpt_ready(ports.rpt_ready),
    .bnd_tick(ports.bnd_tick),
    .bnd_long(ports.bnd_long),
    .ring_clk(ports.ring_clk),
    .ring_rst_n(ports.ring_rst_n),
    .ring_in_valid(ports.ring_in_valid),
    .ring_in_start(ports.ring_in_start),
    .ring_in_data(ports.ring_in_data),
    .ring_out_valid(ports.ring_out_valid),
    .ring_out_start(ports.ring_out_start),
    .ring_out_data(ports.ring_out_data),
    .scan_en(1'b0),
    .test_mode(ports.test_mode),
    .scan_in(8'h00),
    .scan_out(ports.scan_out)
  );

  ibt_port_checks checks (
    .clk(ports.clk),
    .rst_n(ports.rst_n),
    .ring_clk(ports.ring_clk),
    .ring_rst_n(ports.ring_rst_n),
    .evt_valid(ports.evt_valid),
    .evt_data(ports.evt_data),
    .evt_ready(ports.evt_ready),
    .rpt_valid(ports.rpt_valid),
    .rpt_data(ports.rpt_data),
    .rpt_ready(ports.rpt_ready),
    .ring_in_valid(ports.ring_in_valid),
    .ring_in_start(ports.ring_in_start),
    .ring_in_data(ports.ring_in_data),
    .ring_out_valid(ports.ring_out_valid),
    .ring_out_start(ports.ring_out_start),
    .ring_out_data(ports.ring_out_data),
    .test_mode(ports.test_mode)
  );

  // Read the run's settings
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
  end

  // Generate clk, split so that the period holds to the picosecond
  initial begin
    real high_ns;
    ports.clk = 1'b0;
    #0;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) ports.clk = 1'b1;
      #(high_ns) ports.clk = 1'b0;
    end
  end

  // Generate ring_clk with a phase unrelated to clk
  initial begin
    ports.ring_clk = 1'b0;
    #(3.14159);
    forever #(ring_period_ns / 2.0) ports.ring_clk = ~ports.ring_clk;
  end

  // Stop a run that hangs
  initial begin
    #0;
    #(watchdog_us * 1000.0);
    tb_error($sformatf("watchdog expired after %0.1f us in test %s", watchdog_us, test_name));
    $display("BENCH FAIL");
    $finish;
  end

  // Run the selected test
  initial begin
    longint unsigned seed = 1;
    #0;
    void'($value$plusargs("seed=%d", seed));

    // Drive every input from this timed block. An input that only class code writes through the port bundle,
    // or that a block without delays sets, can be taken for a constant by the simulator, and the design then
    // misses its changes.
    ports.rst_n = 1'b0;
    ports.ring_rst_n = 1'b0;
    ports.evt_valid = 1'b0;
    ports.evt_data = 32'h0;
    ports.rpt_ready = 1'b1;
    ports.bnd_tick = 1'b0;
    ports.bnd_long = 1'b0;
    ports.ring_in_valid = 1'b0;
    ports.ring_in_start = 1'b0;
    ports.ring_in_data = 16'h0;
    ports.test_mode = 1'b0;

    tests = new(ports, test_name, period_ns, seed);
    tests.start();
    tests.run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
