# Hand-off views

set views $::env(VIEWS_DIR)
set top $::env(DESIGN_NAME)

# Read one corner's libraries, so that the timing model takes only its delays
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  foreach library $::env(VIEW_LIB_FILES) {
    read_liberty $library
  }
}
read_db $::env(LAYOUT_DB)

# Write the abstract and the netlist without fill from a session without timing
if {![info exists corner]} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  puts "wrote $views/$top.lef"
  write_verilog -remove_cells $::env(FILL_CELLS) $views/$top.v
  puts "wrote $views/$top.v"
  exit
}

# Time the routed layout on its built tree and on this corner's parasitics
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $views/${top}_$corner.spef
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

# Write the timing model
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
puts "wrote $views/${top}_$corner.lib"
