# Hortensia-IBT scan shift mode

source constraints/clocks_shift.sdc

# Hold test_mode high, because the tester bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc

# Time the scan ports from the clock pins and the functional ports from the mean register clocks
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]
set scan_core_edge [list -clock clk]
set scan_ring_edge [list -clock ring_clk]

# Budget every port as the scan ports, because the tester drives and samples them all in shift mode
set evt_budget 10.0
set rpt_budget 10.0
set ring_budget 10.0

source constraints/interfaces.sdc
# Budget the scan ports as the tester needs
set scan_budget 10.0

source constraints/scan.sdc

# Time scan_en on the ring clock too, because the tester changes it against both clock pins
set_input_delay -clock ring_clk -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay -clock ring_clk -min 0.0 -add_delay [get_ports scan_en]

# Time the raw resets from the clock pins, because test_mode passes them to the registers
set reset_budget $scan_budget

source constraints/crossings.sdc
