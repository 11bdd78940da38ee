# Repair after the clock tree

# Time the port budgets from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Estimate the wires of each corner as sign-off extracts them
source [file join [file dirname [info script]] corner_rc.tcl]

# Repair setup and hold with both corners loaded, then legalize
repair_timing_helper

# Put a buffer back between each input port and its logic, since repair can hang
# logic straight on a port net (rst_n's test bypass multiplexer, for one)
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_sources [$bterm getName]] >= 0} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set first_master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [$first_master getName]]} continue
  puts "Port [$bterm getName]: [llength $loads] loads without a port buffer, adding one"
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer -net_name port_net
}

detailed_placement
check_placement -verbose
