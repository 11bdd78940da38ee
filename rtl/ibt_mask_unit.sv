// Mask fetch, rotation and broadcast

module ibt_mask_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fetch_valid,
  input  logic [5:0]  fetch_row,
  input  logic [5:0]  fetch_column,
  output logic [7:0]  mask_bits,
  input  logic        imaging,
  input  logic        sequencer_idle,
  output logic        mask_busy,
  input  logic        mask_request,
  input  logic        mask_write,
  input  logic [5:0]  mask_row,
  input  logic [63:0] mask_write_data,
  output logic        mask_start,
  output logic        mask_done,
  output logic [63:0] mask_read_data
);

  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [63:0]  ram_write_data;
  logic [63:0]  ram_read_data;
  logic         served;
  logic         access_issued;
  logic         access_read;
  logic         issue_valid;
  logic [5:0]   issue_column;
  logic         read_valid;
  logic [5:0]   read_column;
  logic         row_valid;
  logic [5:0]   row_column;
  logic [63:0]  row_data;
  logic [127:0] row_shifted;
  logic [63:0]  broadcast;

  // Start a ring access only while the sequencer is idle and imaging is off
  assign mask_start = mask_request & ~served & ~mask_busy & ~imaging & sequencer_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= 1'b0;
      mask_busy <= 1'b0;
    end else begin
      served <= mask_request & (served | mask_start);
      mask_busy <= mask_start | (mask_busy & ~mask_done);
    end
  end

  // Drive the memory from registers, ring access before fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
    end else begin
      ram_enable <= mask_start | fetch_valid;
      ram_write <= mask_start & mask_write;
      ram_address <= mask_start ? mask_row : fetch_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write_data <= '0;
    end else if (mask_start) begin
      ram_write_data <= mask_write_data;
    end
  end

  ibt_mask_ram u_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // Capture the memory output with no logic before the flip-flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_data <= '0;
    end else begin
      row_data <= ram_read_data;
    end
  end

  // Report a ring access done with its read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_issued <= 1'b0;
      access_read <= 1'b0;
      mask_done <= 1'b0;
    end else begin
      access_issued <= mask_start;
      access_read <= access_issued;
      mask_done <= access_read;
    end
  end

  assign mask_read_data = row_data;

  // Carry the column of each fetch along the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_column <= '0;
      read_valid <= 1'b0;
      read_column <= '0;
      row_valid <= 1'b0;
      row_column <= '0;
    end else begin
      issue_valid <= fetch_valid & ~mask_start;
      issue_column <= fetch_column;
      read_valid <= issue_valid;
      read_column <= issue_column;
      row_valid <= read_valid;
      row_column <= read_column;
    end
  end

  // Rotate the row by the event column, then shift out a byte a cycle
  assign row_shifted = {row_data, row_data} >> row_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast <= '0;
    end else if (row_valid) begin
      broadcast <= row_shifted[63:0];
    end else begin
      broadcast <= {8'd0, broadcast[63:8]};
    end
  end

  assign mask_bits = broadcast[7:0];

endmodule
