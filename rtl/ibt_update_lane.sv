// Image update lane

module ibt_update_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  logic        clear_data,
  input  logic [1:0]  mask_bits,
  output logic [31:0] pixel_pair,
  output logic [1:0]  wrapped
);

  logic        lane_clk;
  logic        lane_enable;
  logic        issue_valid;
  logic [8:0]  issue_address;
  logic        issue_clear;
  logic        capture_valid;
  logic [8:0]  capture_address;
  logic        capture_clear;
  logic [1:0]  capture_mask;
  logic [31:0] read_data;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [15:0] sum_low;
  logic [15:0] sum_high;
  logic        carry_low;
  logic        carry_high;

  // Run the lane clock from the command through the write-back
  assign lane_enable = read_enable | issue_valid | capture_valid | write_enable;

  ibt_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // Follow the read issued at the bank
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_address <= '0;
      issue_clear <= 1'b0;
    end else begin
      issue_valid <= read_enable;
      issue_address <= read_address;
      issue_clear <= clear_data;
    end
  end

  // Capture the bank output with no logic before the flip-flops
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_pair <= '0;
    end else begin
      pixel_pair <= read_data;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_address <= '0;
      capture_clear <= 1'b0;
      capture_mask <= '0;
    end else begin
      capture_valid <= issue_valid;
      capture_address <= issue_address;
      capture_clear <= issue_clear;
      capture_mask <= mask_bits;
    end
  end

  // Increment both pixels of the word
  always_comb begin
    {carry_low, sum_low} = {1'b0, pixel_pair[15:0]} + {16'd0, capture_mask[0]};
    {carry_high, sum_high} = {1'b0, pixel_pair[31:16]} + {16'd0, capture_mask[1]};
  end

  // Register the write-back, zero for a scan or a clear
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      wrapped <= '0;
    end else begin
      write_enable <= capture_valid;
      write_address <= capture_address;
      write_data <= capture_clear ? 32'd0 : {sum_high, sum_low};
      wrapped[0] <= capture_valid & ~capture_clear & ~capture_address[8] & (carry_low | carry_high);
      wrapped[1] <= capture_valid & ~capture_clear & capture_address[8] & (carry_low | carry_high);
    end
  end

  ibt_bank_ram u_bank (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

endmodule
