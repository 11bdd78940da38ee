# Die outline

set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78
set margin_x 10.08
set margin_y 11.34

# Sum the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a landscape core for the starting utilization, in whole sites and rows
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set rows [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um (%d rows), utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Keep an outline that is already frozen in the settings
if {![env_var_exists_and_non_empty DIE_AREA]} {
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
  set ::env(CORE_AREA) [list $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  unset -nocomplain ::env(CORE_UTILIZATION)
}
