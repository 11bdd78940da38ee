# Hortensia-IBT scan shift mode

source constraints/clocks_shift.sdc

# Hold scan_en high, because shift mode moves data along the chains only
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high, because the tester bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

source constraints/interfaces.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
