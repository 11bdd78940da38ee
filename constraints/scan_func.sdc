# Scan interface under the functional clocks

source constraints/scan.sdc

# Allow the core scan ports five functional periods, because they move only at the 40 ns shift rate
set_multicycle_path -setup 5 -from $core_scan_inputs
# Keep their hold check at the launching edge
set_multicycle_path -hold 4 -from $core_scan_inputs
# Allow the core scan outputs the same five periods
set_multicycle_path -setup 5 -to $core_scan_outputs
# Keep their hold check at the launching edge
set_multicycle_path -hold 4 -to $core_scan_outputs
