# Global routing resources of the single-port floorplan

source [file join [file dirname [info script]] global_route.tcl]

# Count the Metal2 tracks of the placement blockages (the gaps between side-by-side bank macros, the
# keep-outs along the spine and the cleared ends of the mask macro) at GAP_METAL2_SHARE, since no cell
# stands there, and keep the released share (35%) everywhere else. The released adjustment reserves
# Metal2 for cell pins, and in the empty gaps that left the router short of vertical tracks where the
# channels' wires turn north.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set released_share 0.35
set gap_share $::env(GAP_METAL2_SHARE)

# Count the spine's rows at SPINE_METAL2_SHARE where it is set. They carry the spine logic and every
# wire that climbs from the middle of the south band, and the TopMetal1 straps' via stacks take a third
# of the vertical tracks at each strap. The detailed router used 29% of the spine's Metal2 on average
# and up to 64% of a 36 um stretch, pin access included, so the released reserve of 65% for pins left
# the spine's foot short of vertical tracks in the global route alone.
set spine_share [expr {[info exists ::env(SPINE_METAL2_SHARE)] ? $::env(SPINE_METAL2_SHARE) : $released_share}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_left [$core xMin]
set spine_right [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} continue
  set box [$inst getBBox]
  if {[$box xMax] < $centre_x} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } elseif {[$box xMin] > $centre_x} {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}

set free {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend free [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Cut the core into a grid at the edges of the free boxes, and take the share back in every grid box
# outside them, merged along each band
set xs [lsort -integer -unique [concat [$core xMin] [$core xMax] [lmap box $free {lindex $box 0}] [lmap box $free {lindex $box 2}]]]
set ys [lsort -integer -unique [concat [$core yMin] [$core yMax] [lmap box $free {lindex $box 1}] [lmap box $free {lindex $box 3}]]]
set_global_routing_layer_adjustment Metal2 [expr {1 - $gap_share}]
set cut [expr {1 - $released_share / $gap_share}]
set spine_cut [expr {1 - $spine_share / $gap_share}]
set boxes 0
set spine_boxes 0
foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
  set start ""
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set inside 0
    foreach box $free {
      lassign $box fx0 fy0 fx1 fy1
      if {$x0 >= $fx0 && $x1 <= $fx1 && $y0 >= $fy0 && $y1 <= $fy1} {
        set inside 1
      }
    }
    if {!$inside && $start eq ""} {
      set start $x0
    }
    if {$start ne "" && ($inside || $x1 == [lindex $xs end])} {
      set end [expr {$inside ? $x0 : $x1}]
      set in_spine [expr {$start >= $spine_left && $end <= $spine_right}]
      set_global_routing_region_adjustment [lmap value [list $start $y0 $end $y1] {expr {double($value) / $dbu}}] \
        -layer Metal2 -adjustment [expr {$in_spine ? $spine_cut : $cut}]
      incr boxes
      incr spine_boxes $in_spine
      set start ""
    }
  }
}
puts [format "Global routing: Metal2 at %.0f%% in %d cleared boxes, %.0f%% in %d spine boxes, %.0f%% in %d other boxes" \
  [expr {100 * $gap_share}] [llength $free] [expr {100 * $spine_share}] $spine_boxes [expr {100 * $released_share}] \
  [expr {$boxes - $spine_boxes}]]
