# ECO stage finish

set out $::env(ECO_OUT)
puts "ECO: [llength $::eco_cells] cells added, [dict size $::eco_nets] nets touched"

# Legalize and route the new cells
place_new_cells
count_moved
reroute $out/eco_route_drc.rpt

# Time both corners on extracted wires
extract_corners $out {slow fast}
foreach {corner delay} {slow max fast max slow min fast min} {
  puts "ECO: $corner corner, worst $delay paths"
  report_checks -path_delay $delay -corner $corner -group_path_count 5 -format end -digits 3
}

# Write the database for the shift-mode hold pass, the flow's final report and GDS
write_db $out/6_1_fill.odb
