# Timing report at both corners

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(LAYOUT_DB)

# Time a routed layout with its built tree and extracted wires, a placed one by estimates
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Summarize each corner
foreach corner {slow fast} {
  puts [format "Corner %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_design_area

# List the worst setup and hold paths at each corner
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count $::env(PATH_COUNT) -format end
  report_checks -path_delay min -corner $corner -group_path_count $::env(PATH_COUNT) -format end
}
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3
if {[info exists ::env(SPEF)]} {
  report_clock_skew -setup -corner slow
  report_clock_skew -hold -corner fast
}
