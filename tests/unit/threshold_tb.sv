// Threshold unit bench

module threshold_tb;

  localparam int CASES_MAX = 32;
  localparam int READY_LIMIT = 64;
  localparam logic [7:0] END_FLAGS = 8'hFF;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             count_increment = 1'b0;
  logic             count_band = 1'b0;
  logic             interval_start = 1'b0;
  logic             interval_long = 1'b0;
  logic             cfg_update = 1'b0;
  logic [1:0][15:0] cfg_open_fraction = '0;
  logic [1:0][7:0]  cfg_sigma = '0;
  logic [3:0][34:0] threshold;
  logic [3:0][17:0] ended_count;
  logic             thresholds_ready;

  logic [263:0] cases [0:CASES_MAX-1];
  int           errors = 0;
  int           checked = 0;
  string        case_file = "tests/cases/threshold.hex";

  always #4 clk = ~clk;

  ibt_threshold dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .count_increment   (count_increment),
    .count_band        (count_band),
    .interval_start    (interval_start),
    .interval_long     (interval_long),
    .cfg_update        (cfg_update),
    .cfg_open_fraction (cfg_open_fraction),
    .cfg_sigma         (cfg_sigma),
    .threshold         (threshold),
    .ended_count       (ended_count),
    .thresholds_ready  (thresholds_ready)
  );

  // Pulse the count of one band
  task automatic pulse_count(input logic band, input int pulses);
    for (int n = 0; n < pulses; n++) begin
      count_increment <= 1'b1;
      count_band <= band;
      @(posedge clk);
    end
    count_increment <= 1'b0;
  endtask

  // Wait for the thresholds and time the computation
  task automatic wait_ready(output int cycles);
    cycles = 0;
    @(posedge clk);
    while (!thresholds_ready && cycles <= READY_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  // Run one record of the case file
  task automatic run_case(input int index, input logic [263:0] record);
    logic [7:0]  restart;
    logic [23:0] pulses [2];
    logic [39:0] expected [4];
    int          cycles;

    restart = record[263:256];
    pulses[0] = record[255:232];
    pulses[1] = record[231:208];
    for (int i = 0; i < 4; i++) begin
      expected[i] = record[159 - 40*i -: 40];
    end

    if (restart[0]) begin
      interval_start <= 1'b1;
      interval_long <= 1'b1;
      @(posedge clk);
      interval_start <= 1'b0;
      interval_long <= 1'b0;
    end

    cfg_open_fraction[0] <= record[207:192];
    cfg_sigma[0] <= record[191:184];
    cfg_open_fraction[1] <= record[183:168];
    cfg_sigma[1] <= record[167:160];
    cfg_update <= 1'b1;
    @(posedge clk);
    cfg_update <= 1'b0;

    pulse_count(1'b0, int'(pulses[0]));
    pulse_count(1'b1, int'(pulses[1]));
    wait_ready(cycles);

    if (cycles > READY_LIMIT) begin
      $display("FAIL case %0d: thresholds not ready within %0d cycles", index, READY_LIMIT);
      errors++;
    end
    for (int i = 0; i < 4; i++) begin
      checked++;
      if ({5'd0, threshold[i]} !== expected[i]) begin
        $display("FAIL case %0d: threshold[%0d] = %h, model %h", index, i, threshold[i], expected[i]);
        errors++;
      end
    end
    $display("case %0d: pulses %0d and %0d, ready after %0d cycles, T16 %h %h %h %h", index, pulses[0],
             pulses[1], cycles, threshold[0], threshold[1], threshold[2], threshold[3]);
  endtask

  initial begin
    int count;

    void'($value$plusargs("cases=%s", case_file));
    for (int n = 0; n < CASES_MAX; n++) begin
      cases[n] = 'x;
    end
    $readmemh(case_file, cases);

    // Release reset away from the clock edge
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);

    count = 0;
    while (count < CASES_MAX && cases[count][263:256] !== END_FLAGS) begin
      if ($isunknown(cases[count])) begin
        $display("FAIL case %0d: record unreadable in %s", count, case_file);
        errors++;
        break;
      end
      run_case(count, cases[count]);
      count++;
    end

    if (count == 0) begin
      $display("FAIL no cases in %s", case_file);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS threshold_tb: %0d cases, %0d thresholds checked", count, checked);
    end else begin
      $error("threshold_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
