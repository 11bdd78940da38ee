# Scan interface

# Core chains and scan_en
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$scan_core_edge -max $scan_budget $core_scan_inputs
set_input_delay {*}$scan_core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$scan_core_edge -max $scan_budget $core_scan_outputs
set_output_delay {*}$scan_core_edge -min 0.0 $core_scan_outputs

# Ring chain
set_input_delay {*}$scan_ring_edge -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$scan_ring_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$scan_ring_edge -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$scan_ring_edge -min 0.0 [get_ports {scan_out[7]}]
