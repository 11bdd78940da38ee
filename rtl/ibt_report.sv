// Report unit

module ibt_report (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             result_valid,
  input  logic             result_interval,
  input  logic             result_band,
  input  logic             result_overflow,
  input  logic [11:0]      result_flagged,
  input  logic [15:0]      result_peak,
  input  logic [5:0]       result_peak_x,
  input  logic [4:0]       result_peak_y,
  input  logic             result_full_scale,
  input  logic [3:0]       fired,
  input  logic [3:0][17:0] ended_count,
  output logic             rpt_valid,
  output logic [63:0]      rpt_data,
  input  logic             rpt_ready,
  output logic [15:0]      reports_dropped
);

  localparam logic [1:0]  IMAGE_REPORT = 2'b01;
  localparam logic [3:0]  QUEUE_DEPTH = 4'd8;
  localparam logic [15:0] DROPPED_MAX = '1;

  logic [1:0]       index;
  logic [61:0]      word;
  logic [7:0][61:0] queue;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       queue_count;
  logic             push;
  logic             pop;
  logic             drop;

  // Format the word below the kind field
  assign index = {result_interval, result_band};
  assign word = {result_interval, result_band, fired[index], result_overflow, result_flagged, result_peak,
                 result_peak_x, result_peak_y, result_full_scale, ended_count[index]};

  // Queue the word, or drop it whole when the queue is full
  assign push = result_valid && (queue_count != QUEUE_DEPTH);
  assign drop = result_valid && (queue_count == QUEUE_DEPTH);
  assign pop = (queue_count != 4'd0) && (!rpt_valid || rpt_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
    end else if (push) begin
      queue[write_pointer] <= word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 4'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  // Count dropped reports, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reports_dropped <= '0;
    end else if (drop && (reports_dropped != DROPPED_MAX)) begin
      reports_dropped <= reports_dropped + 16'd1;
    end
  end

  // Load the output register when it is empty or being taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data <= '0;
    end else if (pop) begin
      rpt_valid <= 1'b1;
      rpt_data <= {IMAGE_REPORT, queue[read_pointer]};
    end else if (rpt_ready) begin
      rpt_valid <= 1'b0;
    end
  end

endmodule
