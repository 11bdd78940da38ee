// Hortensia-IBT port rule checks

module ibt_port_checks (
  input logic clk,
  input logic rst_n,
  input logic ring_clk,
  input logic ring_rst_n,
  input logic evt_valid,
  input logic [31:0] evt_data,
  input logic evt_ready,
  input logic rpt_valid,
  input logic [63:0] rpt_data,
  input logic rpt_ready,
  input logic ring_in_valid,
  input logic ring_in_start,
  input logic [15:0] ring_in_data,
  input logic ring_out_valid,
  input logic ring_out_start,
  input logic [15:0] ring_out_data,
  input logic test_mode
);
  timeunit 1ns;
  timeprecision 1ps;

  import ibt_tb_pkg::*;

  localparam int WORD_PASS = 0;
  localparam int WORD_DATA = 1;
  localparam int WORD_STATUS = 2;

  realtime clk_edge_time = -1.0;
  realtime ring_edge_time = -1.0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 0;
  int ring_low_edges = 0;
  bit ring_reset_seen = 0;
  bit ring_previous_high = 0;

  // Record the clock edges
  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge ring_clk)
    ring_edge_time = $realtime;

  // Outputs change only at their clock's rising edge, but for a reset that test_mode passes straight through
  always @(evt_ready or rpt_valid or rpt_data)
    if ($realtime > 0.0 && $realtime != clk_edge_time && test_mode !== 1'b1)
      tb_error($sformatf("evt_ready, rpt_valid or rpt_data changed %0.3f ns after the clk edge",
                         $realtime - clk_edge_time));

  always @(ring_out_valid or ring_out_start or ring_out_data)
    if ($realtime > 0.0 && $realtime != ring_edge_time && test_mode !== 1'b1)
      tb_error($sformatf("ring_out changed %0.3f ns after the ring_clk edge", $realtime - ring_edge_time));

  // Core reset and the ports behind it
  always @(posedge clk) begin
    if (core_low_edges >= 2) begin
      tb_check(evt_ready === 1'b0, "evt_ready high two edges after rst_n fell");
      tb_check(rpt_valid === 1'b0, "rpt_valid high two edges after rst_n fell");
    end
    if (core_reset_seen && core_low_edges == 0 && core_high_edges <= CLEAR_CYCLES)
      tb_check(evt_ready === 1'b0, $sformatf("evt_ready high %0d cycles after reset release, before the bank clear",
                                             core_high_edges));
    if (core_reset_seen && core_low_edges == 0 && core_high_edges > 2) begin
      tb_check(!$isunknown(evt_ready), "evt_ready unknown after reset");
      tb_check(!$isunknown(rpt_valid), "rpt_valid unknown after reset");
      if (rpt_valid === 1'b1)
        tb_check(!$isunknown(rpt_data), "rpt_data unknown while rpt_valid is high");
    end
    if (rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
      core_reset_seen = 1;
    end
    else begin
      core_low_edges = 0;
      core_high_edges++;
    end
  end

  // Report held until taken
  bit report_waiting = 0;
  logic [63:0] report_held;

  always @(posedge clk) begin
    if (report_waiting && core_low_edges == 0 && rst_n === 1'b1) begin
      if (rpt_valid !== 1'b1)
        tb_error("rpt_valid fell before the report was taken");
      else if (rpt_data !== report_held)
        tb_error($sformatf("rpt_data changed from %h to %h before the report was taken", report_held, rpt_data));
    end
    report_waiting = rpt_valid === 1'b1 && rpt_ready !== 1'b1;
    report_held = rpt_data;
  end

  // Ring forwarding, one ring cycle from input to output
  bit sent_check = 0;
  logic sent_valid;
  logic sent_start;
  logic [15:0] sent_data;
  int sent_kind;
  bit in_frame = 0;
  int frame_index = 0;
  bit frame_addressed = 0;
  bit frame_read = 0;

  always @(posedge ring_clk) begin
    int kind;

    // Compare the output with the word sampled at the previous edge
    if (sent_check && test_mode !== 1'b1) begin
      if (ring_out_valid !== sent_valid) begin
        tb_error($sformatf("ring_out_valid is %b, the word sampled one ring cycle earlier had valid %b",
                           ring_out_valid, sent_valid));
      end
      else if (sent_valid) begin
        if (ring_out_start !== sent_start)
          tb_error($sformatf("ring_out_start is %b, expected %b", ring_out_start, sent_start));
        if (sent_kind == WORD_PASS && ring_out_data !== sent_data)
          tb_error($sformatf("ring word %h changed to %h though it must pass unchanged", sent_data, ring_out_data));
        if (sent_kind == WORD_STATUS) begin
          if (ring_out_data[13:0] !== sent_data[13:0])
            tb_error($sformatf("ring status word %h changed below bit 14 to %h", sent_data, ring_out_data));
          if (ring_out_data[15:14] !== 2'b10 && ring_out_data[15:14] !== 2'b01)
            tb_error($sformatf("ring status word of an addressed frame has ack and error %b", ring_out_data[15:14]));
        end
      end
    end

    // No word leaves while the ring is in reset
    if (ring_low_edges >= 2)
      tb_check(ring_out_valid === 1'b0, "ring_out_valid high two ring edges after ring_rst_n fell");
    if (ring_reset_seen && ring_low_edges == 0)
      tb_check(!$isunknown(ring_out_valid), "ring_out_valid unknown after reset");

    // Classify the word sampled at this edge
    if (ring_rst_n !== 1'b1) begin
      ring_low_edges++;
      ring_reset_seen = 1;
      in_frame = 0;
      kind = WORD_PASS;
    end
    else begin
      ring_low_edges = 0;
      kind = WORD_PASS;
      if (ring_in_valid === 1'b1) begin
        if (ring_in_start === 1'b1) begin
          in_frame = 1;
          frame_index = 0;
          frame_read = ring_in_data[15:14] == CMD_READ;
          frame_addressed = ring_in_data[13:8] == RING_NODE
                            && (ring_in_data[15:14] == CMD_READ || ring_in_data[15:14] == CMD_WRITE);
        end
        else if (in_frame) begin
          frame_index++;
          if (frame_addressed && frame_read && frame_index <= 2)
            kind = WORD_DATA;
          if (frame_addressed && frame_index == 3)
            kind = WORD_STATUS;
          if (frame_index == 3)
            in_frame = 0;
        end
      end
    end

    // The first edge after a release is exempt, since the synchronizer may still hold the node
    sent_check = ring_reset_seen && ring_rst_n === 1'b1 && ring_previous_high;
    ring_previous_high = ring_rst_n === 1'b1;
    sent_valid = ring_in_valid;
    sent_start = ring_in_start;
    sent_data = ring_in_data;
    sent_kind = kind;
  end

endmodule
