# Scan interface

# Time the core chains and scan_en from the clk pin
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk -max 10.0 $core_scan_inputs
set_input_delay -clock clk -min 0.0 $core_scan_inputs
set_output_delay -clock clk -max 10.0 $core_scan_outputs
set_output_delay -clock clk -min 0.0 $core_scan_outputs

# Time the ring chain from the ring_clk pin
set_input_delay -clock ring_clk -max 10.0 [get_ports {scan_in[7]}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock ring_clk -max 10.0 [get_ports {scan_out[7]}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {scan_out[7]}]
