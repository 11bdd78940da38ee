# Power grid

# Join cell and SRAM supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spread the TopMetal1 straps over the core width, alternating VDD and VSS about 37.8 um apart, with
# the first and last strap centres the same distance inside the west and east core edges
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [expr {double([$core xMax] - [$core xMin]) / [$block getDbUnitsPerMicron]}]
set strap_width 2.2
set strap_margin 10.0
set strap_spans [expr {round(($core_width - 2 * $strap_margin) / 37.8)}]
if {$strap_spans % 2 == 0} {
  incr strap_spans -1
}
set strap_pitch [expr {floor(2.0 * ($core_width - 2 * $strap_margin) / $strap_spans / 0.02) * 0.02}]
set strap_offset [expr {round(($core_width - $strap_spans * $strap_pitch / 2.0) / 2.0 / 0.005) * 0.005}]
puts "TopMetal1 straps: [expr {$strap_spans + 1}] straps, pitch $strap_pitch um, offset $strap_offset um on a core of $core_width um"

# Feed the cell rails from TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps under the TopMetal1 straps
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 21.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
