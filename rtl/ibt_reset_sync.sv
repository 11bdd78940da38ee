// Reset synchronizer

module ibt_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // Sample the reset with no asynchronous clear, so that assertion also waits for a clock edge
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  // Bypass in test mode
  assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
