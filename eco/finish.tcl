# ECO stage finish

set out $::env(ECO_OUT)
set fill_masters {sg13g2_fill_1 sg13g2_fill_2}
puts "ECO: [llength $::eco_cells] cells added, [dict size $::eco_nets] nets touched"

# Clear the fill cells around each new cell, so that it finds free sites near its point
set bucket [ord::microns_to_dbu 20.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} continue
  lassign [$inst getLocation] x y
  lappend fill_grid([expr {$x / $bucket}],[expr {$y / $bucket}]) $inst
}
set reach_x [ord::microns_to_dbu 8.0]
set reach_y [ord::microns_to_dbu 4.0]
set removed 0
foreach cell $::eco_cells {
  set box [$cell getBBox]
  set x0 [expr {[$box xMin] - $reach_x}]
  set x1 [expr {[$box xMax] + $reach_x}]
  set y0 [expr {[$box yMin] - $reach_y}]
  set y1 [expr {[$box yMax] + $reach_y}]
  for {set i [expr {$x0 / $bucket - 1}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket - 1}]} {$j <= $y1 / $bucket} {incr j} {
      if {![info exists fill_grid($i,$j)]} continue
      set kept {}
      foreach fill $fill_grid($i,$j) {
        set fill_box [$fill getBBox]
        if {[$fill_box xMax] > $x0 && [$fill_box xMin] < $x1 && [$fill_box yMax] > $y0 && [$fill_box yMin] < $y1} {
          odb::dbInst_destroy $fill
          incr removed
        } else {
          lappend kept $fill
        }
      }
      set fill_grid($i,$j) $kept
    }
  }
}
puts "ECO: $removed fill cells removed around the new cells"

# Legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::eco_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the cells of the start that moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists ::start_place($name)] && [$inst getLocation] ne $::start_place($name)} {
    incr moved
  }
}
puts "ECO: $moved cells of the start database moved"

# Reroute the touched nets
foreach net [dict values $::eco_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# Fill the rows again and join the supplies of the new cells
filler_placement -prefix $::env(ECO_NAME)_FILL_ $fill_masters
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Time both corners on extracted wires, with the via resistances and capacitance scaling of sign-off
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/eco_extracted.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef [open $out/eco_extracted.spef]
  set scaled [open $out/eco_$corner.spef w]
  while {[gets $spef line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      set line "*C_UNIT $scale PF"
    }
    puts $scaled $line
  }
  close $spef
  close $scaled
  read_spef -corner $corner $out/eco_$corner.spef
}
foreach {corner delay} {slow max fast max slow min fast min} {
  puts "ECO: $corner corner, worst $delay paths"
  report_checks -path_delay $delay -corner $corner -group_path_count 5 -format end -digits 3
}

# Write the database for the flow's final report and GDS
write_db $out/6_1_fill.odb
