# Metal revision A1: route the touched nets with every other wire held

set out $::env(A1_OUT)
foreach lef $::env(A1_LEFS) {
  read_lef $lef
}
read_def $out/a1_edit.def
set block [ord::get_db_block]
set list [open $out/a1_nets.txt]
set touched [split [string trim [read $list]] \n]
close $list

# Hold every other net: its wires and vias become special shapes, which the router keeps out of
set held 0
set shapes 0
set widened 0
set grid [[ord::get_db_tech] getManufacturingGrid]
set item [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $item begin $wire
  while {[$item next $shape]} {
    if {[$shape isVia]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set box [odb::dbSBox_create $special [$shape getTechVia] $x $y NONE]
      if {[$box xMin] != [$shape xMin] || [$box yMin] != [$shape yMin] || [$box xMax] != [$shape xMax] ||
          [$box yMax] != [$shape yMax]} {
        utl::error ECO 40 "via [[$shape getTechVia] getName] of [$net getName] at $x $y changed its outline"
      }
    } else {
      # Widen a shape of odd width and height by one grid step, since a special wire keeps its centre
      # line on the database units
      set x_max [$shape xMax]
      set y_max [$shape yMax]
      if {([$shape getDX] % 2) && ([$shape getDY] % 2)} {
        incr x_max $grid
        incr y_max $grid
        incr widened
      }
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] $x_max $y_max NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO: $held nets held as $shapes special shapes ($widened widened by one grid step), [llength $touched] nets to route"

# Route the touched nets on the revision's routing layers alone
source flow/fastroute.tcl
set_routing_layers -signal $::env(A1_ROUTING_LAYERS)
global_route -verbose
detailed_route -output_drc $out/a1_route_drc.rpt -droute_end_iter 64 -verbose 1

# Stop where the router left markers on the touched nets
set report [open $out/a1_route_drc.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
if {$markers > 0} {
  utl::error ECO 41 "the router left $markers markers (a1_route_drc.rpt)"
}
write_def $out/a1_routed.def
