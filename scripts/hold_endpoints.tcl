# Hold slack of listed endpoints at one corner

# Load one corner alone, as sign-off does, so that the port budgets take that corner's mean clock arrival
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)

# Read the constraints and the extracted wires
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Report the worst hold path into each endpoint
set out [open $::env(HOLD_TABLE) w]
set list [open $::env(ENDPOINTS) r]
while {[gets $list line] >= 0} {
  set endpoint [lindex $line 0]
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $endpoint]
  }
  if {[llength $pins] == 0} {
    puts $out "{$endpoint} missing"
    continue
  }
  set paths [find_timing_paths -to $pins -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out "{$endpoint} none"
  } else {
    puts $out "{$endpoint} [format %.4f [get_property [lindex $paths 0] slack]]"
  }
}
close $list
close $out
puts "wrote $::env(HOLD_TABLE)"
