# Hortensia-IBT functional mode

source constraints/clocks_func.sdc

# Hold scan_en low, because functional mode runs with the chains off
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low, because functional mode uses the reset synchronizers
set_case_analysis 0 [get_ports test_mode]

source constraints/interfaces.sdc
source constraints/scan_func.sdc
source constraints/crossings.sdc
