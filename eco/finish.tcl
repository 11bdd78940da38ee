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

# Pad the ends under the hold margin of both corners with delay cells, moving no other cell. The fill
# goes first, since the repair finds no free site otherwise.
set ::eco_cells {}
set ::eco_nets [dict create]
foreach inst [$block getInsts] {
  set ::before_repair([$inst getName]) 1
}
global_route -start_incremental
remove_fillers
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves
foreach inst [$block getInsts] {
  if {![info exists ::before_repair([$inst getName])]} {
    lappend ::eco_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        touch [$iterm getNet]
      }
    }
  }
}
puts "ECO: hold repair added [llength $::eco_cells] cells, [dict size $::eco_nets] nets touched"
place_new_cells
count_moved
reroute $out/eco_repair_route_drc.rpt
extract_corners $out {slow fast}
foreach {corner delay} {slow min fast min} {
  puts "ECO: $corner corner after hold repair, worst $delay paths"
  report_checks -path_delay $delay -corner $corner -group_path_count 5 -format end -digits 3
}

# Write the database for the shift-mode hold pass, the flow's final report and GDS
write_db $out/6_1_fill.odb
