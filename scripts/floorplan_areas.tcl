# Areas of a layout database

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Sum the standard cells and the macros
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "area: cells %d %.3f" $cells $cell_area]
puts [format "area: macros %d %.3f" $macros $macro_area]

# Give the die and core outlines in microns
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts [format "area: %s %.3f %.3f %.3f %.3f" $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
