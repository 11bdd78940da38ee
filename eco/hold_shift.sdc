# Shift mode of the ECO stages' hold repair

# The ECO stages of ECO 1, the flight database and A1 repair hold in shift mode with scan_en held high, as
# they did when those databases were released, so that make rebuilds them unchanged. Sign-off's shift
# mode leaves scan_en free.

source constraints/clocks_shift.sdc

# Hold scan_en high, because shift mode moves data along the chains only
set_case_analysis 1 [get_ports scan_en]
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
source constraints/crossings.sdc
