# Endpoints that each exception of a mode reaches

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Count scan flip-flop inputs that the scan_en case analysis turns off
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdf*"]
set scan_data [get_pins -of_objects $scan_flops -filter "lib_pin_name == SCD"]
set functional_data [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
puts [format "reach\tscan flip-flops\t%d" [llength $scan_flops]]
puts [format "reach\tscan data inputs (SCD)\t%d" [llength $scan_data]]
puts [format "reach\tfunctional data inputs (D)\t%d" [llength $functional_data]]

# Count the reset pins behind the raw resets, whose hold (removal) checks the crossings skip
set reset_pins [get_fanout -from [get_ports {rst_n ring_rst_n}] -endpoints_only -trace_arcs enabled]
puts [format "reach\tendpoints behind rst_n and ring_rst_n\t%d" [llength $reset_pins]]
set reset_only [lsearch -all -inline -glob [lmap pin $reset_pins {get_full_name $pin}] */RESET_B]
puts [format "reach\treset pins (RESET_B) among them\t%d" [llength $reset_only]]

# Count the capture pins that the crossings name
source constraints/crossings.sdc
foreach name {config_capture mask_capture status_capture mask_read_capture sync_first_stages} {
  puts [format "reach\t%s\t%d" $name [llength [set $name]]]
}
