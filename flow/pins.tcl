# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set center_x [expr {([ord::dbu_to_microns [$die xMin]] + [ord::dbu_to_microns [$die xMax]]) / 2}]

# Find the height of the bank block
set bank_bottom 1e9
set bank_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
  set bank_bottom [expr {min($bank_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  set bank_top [expr {max($bank_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
}
set bank_span [format "%.2f-%.2f" $bank_bottom $bank_top]

# The derivative places every pin at the released level's place relative to the bank block (west and
# east) or the die's centre line (north and south), so that each edge keeps its pins and their order
if {[env_var_exists_and_non_empty PIN_REFERENCE]} {
  set reference [open $::env(PIN_REFERENCE)]
  set placed 0
  foreach line [split [read $reference] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    lassign $line edge name layer offset
    switch -- $edge {
      west { set location [list 0.36 [expr {$bank_bottom + $offset}]] }
      east { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.36}] [expr {$bank_bottom + $offset}]] }
      south { set location [list [expr {$center_x + $offset}] 0.36] }
      north { set location [list [expr {$center_x + $offset}] [expr {[ord::dbu_to_microns [$die yMax]] - 0.36}]] }
    }
    set size [expr {$layer eq "Metal3" ? {0.72 0.2} : {0.2 0.72}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr placed
  }
  close $reference
  if {$placed != [llength [$block getBTerms]] - 2} {
    utl::error FLW 5 "the pin reference places $placed pins, not every signal pin of the block"
  }
  return
}

# Events on the west edge, beside the bank block
set_io_pin_constraint -region left:$bank_span -pin_names [get_ports {evt_valid evt_data[*] evt_ready}]

# Reports and the boundary tick on the east edge, beside the bank block
set_io_pin_constraint -region right:$bank_span -pin_names [get_ports {rpt_valid rpt_data[*] rpt_ready bnd_tick bnd_long}]

# Register ring on the north edge
set_io_pin_constraint -region top:* -pin_names [get_ports {ring_clk ring_rst_n ring_in_* ring_in_data[*] ring_out_* ring_out_data[*]}]

# Core clock and reset at the foot of the spine, so the trunk runs straight up it
set spine_foot [format "bottom:%.2f-%.2f" [expr {$center_x - 20}] [expr {$center_x + 20}]]
set_io_pin_constraint -region $spine_foot -pin_names [get_ports {clk rst_n}]

# Test controls and chains on the south edge
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]
