# Placed timing report

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(PLACED_DB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summarize each corner
foreach corner {slow fast} {
  puts [format "Corner %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_design_area

# List the worst setup paths at the slow corner
report_checks -path_delay max -corner slow -group_path_count $::env(PATH_COUNT) -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3
