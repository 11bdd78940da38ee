# Timing report

# Load the corners named, one session a corner for the routed layout as sign-off times it
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(LAYOUT_DB)

# Time a routed layout with its built tree and extracted wires, a placed one by estimates
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  foreach corner $corners {
    set spef $::env(SPEF)
    if {[info exists ::env([string toupper $corner]_SPEF)]} {
      set spef $::env([string toupper $corner]_SPEF)
    }
    read_spef -corner $corner $spef
  }
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Summarize each corner
foreach corner $corners {
  puts [format "Corner %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_design_area

# List the worst setup and hold paths at each corner
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count $::env(PATH_COUNT) -format end
  report_checks -path_delay min -corner $corner -group_path_count $::env(PATH_COUNT) -format end
}
report_checks -path_delay max -corner [lindex $corners 0] -group_path_count 3 -fields {fanout cap slew} -digits 3
