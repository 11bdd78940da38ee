# Hortensia-IBT flow constraints

source constraints/clocks_func.sdc
source constraints/ports.sdc

# Time the ports as in functional mode, with scan_en and test_mode left free, and the scan ports from
# the clock pins as in shift mode, so that hold repair covers the chain inputs
set core_edge [at_mean_arrival clk]
set ring_edge [list -clock ring_clk]
set scan_core_edge [list -clock clk]
set scan_ring_edge [list -clock ring_clk]

# Budget the ports as the readout, data handling and ring blocks need
set evt_budget 2.9
set rpt_budget 4.2
set ring_budget 36.0

source constraints/interfaces.sdc
# Budget the scan ports as the tester needs, five functional periods apart
set scan_budget 10.0

source constraints/scan_func.sdc
source constraints/crossings.sdc

# Cut scan_en from the core clock to ring_clk flip-flops, because shift mode times that path at 40 ns on both clocks
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
