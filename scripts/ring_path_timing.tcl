# Timing of the identifier read path

# Load one corner and the finished layout with its extracted wires
set corner $::env(CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Report the worst path into each captured read-data bit that the revision changes
set delay [expr {$corner eq "slow" ? "max" : "min"}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_ring\.data\\\[[01]\\\]} [$inst getName]]} continue
  puts "Read-data bit [$inst getName], $corner corner, $delay paths"
  report_checks -path_delay $delay -to [get_pins [$inst getName]/D] -format full_clock_expanded -digits 3
  puts [format "Slack %s %s %s %.3f" $corner $delay [$inst getName] \
    [get_property [get_pins [$inst getName]/D] [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]]
}
