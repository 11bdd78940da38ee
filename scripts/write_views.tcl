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

# Write the abstract, the netlist without fill, and the parasitics from a session without timing
if {![info exists corner]} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  puts "wrote $views/$top.lef"
  write_verilog -remove_cells $::env(FILL_CELLS) $views/$top.v
  puts "wrote $views/$top.v"

  # Extract once for every corner, because the kit's rules hold a single model
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/$top.spef
  puts "wrote $views/$top.spef"
  exit
}

# Time the routed layout on its built tree
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $views/$top.spef
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

# Write the timing model
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
puts "wrote $views/${top}_$corner.lib"
