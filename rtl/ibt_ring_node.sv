// Register ring node

module ibt_ring_node #(
  parameter logic [5:0] RING_NODE = 6'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,
  output logic [15:0] ring_out_data,
  output logic        reg_read,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_refused
);

  localparam logic [1:0] COMMAND_READ = 2'b01;
  localparam logic [1:0] COMMAND_WRITE = 2'b10;

  typedef enum logic [1:0] {
    OUTSIDE,
    DATA_HIGH,
    DATA_LOW,
    STATUS
  } position_t;

  position_t   position;
  logic        header;
  logic [1:0]  header_command;
  logic        header_hit;
  logic        selected;
  logic        writing;
  logic [7:0]  address;
  logic [31:0] data;
  logic        refused;

  // Decode a header addressed to this node
  assign header = ring_in_valid && ring_in_start;
  assign header_command = ring_in_data[15:14];
  assign header_hit = (ring_in_data[13:8] == RING_NODE)
                    && ((header_command == COMMAND_READ) || (header_command == COMMAND_WRITE));

  // Read at the header, write when the low data word passes
  assign reg_read = header && header_hit && (header_command == COMMAND_READ);
  assign reg_write = ring_in_valid && !ring_in_start && (position == DATA_LOW) && selected && writing;
  assign reg_address = header ? ring_in_data[7:0] : address;
  assign reg_write_data = {data[31:16], ring_in_data};

  // Follow the frame
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= OUTSIDE;
      selected <= 1'b0;
      writing <= 1'b0;
      address <= '0;
      data <= '0;
      refused <= 1'b0;
    end else if (header) begin
      position <= DATA_HIGH;
      selected <= header_hit;
      writing <= (header_command == COMMAND_WRITE);
      address <= ring_in_data[7:0];
      if (reg_read) begin
        data <= reg_read_data;
        refused <= reg_refused;
      end
    end else if (ring_in_valid) begin
      case (position)
        DATA_HIGH: begin
          position <= DATA_LOW;
          if (writing) begin
            data[31:16] <= ring_in_data;
          end
        end
        DATA_LOW: begin
          position <= STATUS;
          if (reg_write) begin
            refused <= reg_refused;
          end
        end
        default: begin
          position <= OUTSIDE;
        end
      endcase
    end
  end

  // Forward every word one ring cycle later, replacing the data and status of a selected frame
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_start <= ring_in_start;
      ring_out_data <= ring_in_data;
      if (ring_in_valid && !ring_in_start && selected) begin
        case (position)
          DATA_HIGH: begin
            if (!writing) begin
              ring_out_data <= data[31:16];
            end
          end
          DATA_LOW: begin
            if (!writing) begin
              ring_out_data <= data[15:0];
            end
          end
          STATUS: begin
            ring_out_data[15] <= !refused;
            ring_out_data[14] <= refused;
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
