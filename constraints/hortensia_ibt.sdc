# Hortensia-IBT flow constraints

source constraints/clocks_func.sdc
source constraints/ports.sdc

# Time setup as in functional mode, with scan_en and test_mode left free so that shift paths are timed too
set core_edge [at_mean_arrival clk]
set ring_edge [list -clock ring_clk]
set scan_core_edge $core_edge
set scan_ring_edge [at_mean_arrival ring_clk]

# Budget the ports as the readout, data handling and ring blocks need
set evt_budget 2.9
set rpt_budget 4.2
set ring_budget 36.0

source constraints/interfaces.sdc
# Budget the idle scan ports like the event port, as functional mode does
set scan_budget 2.9

source constraints/scan.sdc

# Add the hold views of shift mode where they are stricter. Shift mode times the scan inputs from the
# clock pins and the ring outputs from the mean register clock, so both need hold repair from those edges.
set_input_delay -clock clk -min 0.0 -add_delay [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock ring_clk -min 0.0 -add_delay [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0.0 -add_delay [get_ports {ring_out_valid ring_out_start ring_out_data[*]}]

# Under SCAN_ENABLE_TIMING=pins, time scan_en and the raw resets as shift mode does, from the clock pins
# with a 0 ns change, so that hold repair sees their paths
set scan_enable_timing [expr {[info exists ::env(SCAN_ENABLE_TIMING)] ? $::env(SCAN_ENABLE_TIMING) : ""}]
if {$scan_enable_timing eq "pins"} {
  set reset_hold_from_pins 1
}

source constraints/crossings.sdc

if {$scan_enable_timing ne "pins"} {
  # Cut scan_en from the core clock to ring_clk flip-flops, because shift mode times that path at 40 ns on both clocks
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
}

# Under SCAN_ENABLE_TIMING=pins, time scan_en as shift mode does with the port free: 10 ns after either
# clock pin's edge, hold from a 0 ns change there. Functional operation holds it low and the tester changes
# it only between shift cycles, so the core period never applies to it.
if {$scan_enable_timing eq "pins"} {
  set_input_delay -clock clk -max 10.0 [get_ports scan_en]
  set_input_delay -clock clk -min 0.0 [get_ports scan_en]
  set_input_delay -clock ring_clk -max 10.0 -add_delay [get_ports scan_en]
  set_input_delay -clock ring_clk -min 0.0 -add_delay [get_ports scan_en]
  # Give scan_en the shift period, since the tester changes it only between shift cycles
  set_max_delay 40.0 -from [get_ports scan_en]
} elseif {$scan_enable_timing ne ""} {
  error "SCAN_ENABLE_TIMING is $scan_enable_timing, not pins or empty"
}
