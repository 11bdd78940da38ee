// Hortensia-IBT testbench port bundle

interface ibt_tb_ports;
  logic clk;
  logic rst_n;
  logic evt_valid;
  logic [31:0] evt_data;
  logic evt_ready;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic rpt_ready;
  logic bnd_tick;
  logic bnd_long;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic ring_in_start;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_start;
  logic [15:0] ring_out_data;
  logic test_mode;
  logic [7:0] scan_out;
endinterface
