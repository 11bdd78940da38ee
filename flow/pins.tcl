# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set center_x [expr {([ord::dbu_to_microns [$die xMin]] + [ord::dbu_to_microns [$die xMax]]) / 2}]

# Find the height of the bank block
set bank_master [expr {[env_var_exists_and_non_empty BANK_MASTER] ? $::env(BANK_MASTER) : "RM_IHPSG13_2P_512x32_c2_bm_bist"}]
set bank_bottom 1e9
set bank_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set bank_bottom [expr {min($bank_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  set bank_top [expr {max($bank_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
}
set bank_span [format "%.2f-%.2f" $bank_bottom $bank_top]

# The derivative places every pin at the released level's place relative to the bank block (west and
# east) or the die's centre line (north and south), so that each edge keeps its pins and their order
if {[env_var_exists_and_non_empty PIN_REFERENCE]} {
  set reference [open $::env(PIN_REFERENCE)]
  set lines {}
  foreach line [split [read $reference] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    lappend lines $line
  }
  close $reference

  # With PIN_REFERENCE_FIT=1, fit the released order into an outline of another shape. West and east
  # pins keep their order and their spacing up to 5 um, and stand in the south band below the bank
  # block, centred between the core's bottom and the block. North and south offsets shrink where the
  # edge is too short, on the Metal4 grid with at least 0.96 um between neighbours.
  if {[env_var_equals PIN_REFERENCE_FIT 1]} {
    set core [$block getCoreArea]
    set band_centre [expr {([ord::dbu_to_microns [$core yMin]] + $bank_bottom) / 2}]
    set half_edge [expr {$center_x - [ord::dbu_to_microns [$die xMin]] - 20}]
    set fitted {}
    foreach edge {west east south north} {
      set pins [lsort -real -index 3 [lmap line $lines {expr {[lindex $line 0] eq $edge ? $line : [continue]}}]]
      if {[llength $pins] == 0} continue
      if {$edge in {west east}} {
        set offsets {0.0}
        foreach previous [lrange $pins 0 end-1] next [lrange $pins 1 end] {
          lappend offsets [expr {[lindex $offsets end] + min(5.0, [lindex $next 3] - [lindex $previous 3])}]
        }
        set shift [expr {$band_centre - $bank_bottom - [lindex $offsets end] / 2}]
        foreach line $pins offset $offsets {
          lappend fitted [lreplace $line 3 3 [format %.3f [expr {$shift + $offset}]]]
        }
      } else {
        set reach [tcl::mathfunc::max {*}[lmap line $pins {expr {abs([lindex $line 3])}}]]
        set scale [expr {min(1.0, $half_edge / $reach)}]
        set last -1e9
        foreach line $pins {
          set offset [expr {max(round([lindex $line 3] * $scale / 0.48) * 0.48, $last + 0.96)}]
          set last $offset
          lappend fitted [lreplace $line 3 3 [format %.3f $offset]]
        }
      }
    }
    set lines $fitted
  }

  set placed 0
  foreach line $lines {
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
