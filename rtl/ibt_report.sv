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
  logic [1:0]       band1_fired;
  logic [1:0][17:0] band1_count;
  logic             word_fired;
  logic [17:0]      word_count;
  logic [61:0]      word;
  logic [7:0][61:0] queue;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       queue_count;
  logic             push;
  logic             pop;
  logic             drop;

  // Keep band 1's fired bit and count when band 0's result passes. Band 1's result comes at the end of
  // the scan, when the next scan may already have started and moved both on to the new interval.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band1_fired <= '0;
      band1_count <= '0;
    end else if (result_valid && !result_band) begin
      band1_fired[result_interval] <= fired[{result_interval, 1'b1}];
      band1_count[result_interval] <= ended_count[{result_interval, 1'b1}];
    end
  end

  // Format the word below the kind field
  assign index = {result_interval, result_band};
  assign word_fired = result_band ? band1_fired[result_interval] : fired[index];
  assign word_count = result_band ? band1_count[result_interval] : ended_count[index];
  assign word = {result_interval, result_band, word_fired, result_overflow, result_flagged, result_peak,
                 result_peak_x, result_peak_y, result_full_scale, word_count};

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
