# Port interfaces

# Events in from the front-end readout
set_input_delay {*}$core_edge -max $evt_budget [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core_edge -max $evt_budget [get_ports evt_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports evt_ready]

# Reports out to data handling
set_output_delay {*}$core_edge -max $rpt_budget [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$core_edge -max $rpt_budget [get_ports rpt_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports rpt_ready]

# Boundary tick from data handling
set_input_delay {*}$core_edge -max $rpt_budget [get_ports {bnd_tick bnd_long}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {bnd_tick bnd_long}]

# Register ring
set_input_delay {*}$ring_edge -max $ring_budget [get_ports {ring_in_valid ring_in_start ring_in_data[*]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_in_valid ring_in_start ring_in_data[*]}]
set_output_delay {*}$ring_edge -max $ring_budget [get_ports {ring_out_valid ring_out_start ring_out_data[*]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {ring_out_valid ring_out_start ring_out_data[*]}]
