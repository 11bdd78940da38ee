# Hortensia-IBT functional mode

source constraints/clocks_func.sdc

# Hold scan_en low, because functional mode runs with the chains off
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low, because functional mode uses the reset synchronizers
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc

# Time the core ports and the idle scan ports from the mean register clock, the ring from its clock pin
set core_edge [at_mean_arrival clk]
set ring_edge [list -clock ring_clk]
set scan_core_edge $core_edge
set scan_ring_edge [at_mean_arrival ring_clk]

# Budget the ports as the readout, data handling and ring blocks need
set evt_budget 2.9
set rpt_budget 4.2
set ring_budget 36.0

source constraints/interfaces.sdc
# Budget the idle scan ports like the event port, since they carry no function here
set scan_budget 2.9

source constraints/scan.sdc
source constraints/crossings.sdc
