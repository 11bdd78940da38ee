// Event input register and queue

module ibt_event_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        evt_valid,
  input  logic [31:0] evt_data,
  output logic        evt_ready,
  input  logic        accept_enable,
  input  logic        pop,
  output logic        head_valid,
  output logic [5:0]  head_column,
  output logic [4:0]  head_row,
  output logic [11:0] head_energy
);

  localparam int DEPTH = 32;

  logic                    accept;
  logic                    input_valid;
  logic [22:0]             input_event;
  logic                    move;
  logic                    input_valid_next;
  logic [5:0]              count;
  logic [5:0]              count_next;
  logic [6:0]              total_next;
  logic [4:0]              write_pointer;
  logic [4:0]              read_pointer;
  logic [DEPTH-1:0]        entry_clk;
  logic [22:0]             entry [DEPTH];
  logic [4:0]              following;
  logic [22:0]             head_event;

  // Take an event into the input register
  assign accept = evt_valid & evt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_event <= '0;
    end else if (accept) begin
      input_event <= evt_data[31:9];
    end
  end

  // Move the input register into the queue while there is room
  assign move = input_valid & ~count[5];
  assign input_valid_next = accept | (input_valid & ~move);
  assign count_next = count + {5'd0, move} - {5'd0, pop};
  assign total_next = {1'b0, count_next} + {6'd0, input_valid_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      evt_ready <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      count <= count_next;
      write_pointer <= write_pointer + {4'd0, move};
      read_pointer <= read_pointer + {4'd0, pop};
      evt_ready <= accept_enable & (total_next <= 7'd32);
    end
  end

  // Clock each entry only when it is written
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    ibt_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (move & (write_pointer == 5'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [22:0] stored;

    always_ff @(posedge entry_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= input_event;
      end
    end

    assign entry[e] = stored;
  end

  // Keep a registered copy of the oldest entry, so that the head reaches the sequencer from a flip-flop
  assign following = read_pointer + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_event <= '0;
    end else if (pop) begin
      head_event <= (move & (write_pointer == following)) ? input_event : entry[following];
    end else if (move & (write_pointer == read_pointer)) begin
      head_event <= input_event;
    end
  end

  assign head_valid = (count != 6'd0);
  assign head_column = head_event[22:17];
  assign head_row = head_event[16:12];
  assign head_energy = head_event[11:0];

endmodule
