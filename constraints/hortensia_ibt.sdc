# Hortensia-IBT flow constraints

source constraints/clocks_func.sdc
source constraints/interfaces.sdc
source constraints/scan_func.sdc
source constraints/crossings.sdc

# Cut scan_en from the core clock to ring_clk flip-flops, because shift mode times that path at 40 ns on both clocks
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
