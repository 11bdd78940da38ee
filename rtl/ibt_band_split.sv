// Energy window and band split

module ibt_band_split (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] energy,
  input  logic [11:0] energy_min,
  input  logic [11:0] energy_max,
  input  logic [11:0] energy_split,
  input  logic        imaging,
  input  logic        take,
  output logic        keep,
  output logic        band,
  output logic [15:0] discarded_count,
  output logic [15:0] idle_dropped_count
);

  // Decide the window and the band at the queue head
  assign keep = (energy >= energy_min) & (energy <= energy_max);
  assign band = (energy >= energy_split);

  // Count dropped events a cycle later, saturating, to keep the head read short
  logic discarded;
  logic idle_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarded <= 1'b0;
      idle_dropped <= 1'b0;
    end else begin
      discarded <= take & imaging & ~keep;
      idle_dropped <= take & ~imaging;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarded_count <= '0;
      idle_dropped_count <= '0;
    end else begin
      if (discarded & (discarded_count != 16'hffff)) begin
        discarded_count <= discarded_count + 16'd1;
      end
      if (idle_dropped & (idle_dropped_count != 16'hffff)) begin
        idle_dropped_count <= idle_dropped_count + 16'd1;
      end
    end
  end

endmodule
