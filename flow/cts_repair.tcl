# Repair after the clock tree

# Time the port budgets from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Repair setup and hold with both corners loaded, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
