# Hortensia-IBT flow constraints

source constraints/clocks_func.sdc
source constraints/ports.sdc

# Time the ports as in functional mode, with scan_en and test_mode left free
set core_edge [at_mean_arrival clk]
set ring_edge [list -clock ring_clk]
set scan_core_edge $core_edge
set scan_ring_edge [at_mean_arrival ring_clk]

source constraints/interfaces.sdc
source constraints/scan_func.sdc
source constraints/crossings.sdc

# Cut scan_en from the core clock to ring_clk flip-flops, because shift mode times that path at 40 ns on both clocks
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
