# Placement regions of the single-port floorplan

# A region holds the registers and named cells of its units, found by instance path. The placer closes
# every region to cells outside it, whatever its type, and the unnamed logic of a unit, the clock tree and
# the repair buffers are outside it. Each region therefore leaves rows beside its registers for them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set odd_pattern [expr {[info exists ::env(BANK_ODD_PATTERN)] ? $::env(BANK_ODD_PATTERN) : {odd}}]

# Find the bank block
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} continue
  set box [$inst getBBox]
  lappend bank_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set stack_bottom [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 2}]]
set stack_top [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 4}]]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_left [tcl::mathfunc::max {*}[lmap box $bank_boxes {expr {[lindex $box 3] < $centre_x ? [lindex $box 3] : 0}}]]
set spine_right [tcl::mathfunc::min {*}[lmap box $bank_boxes {expr {[lindex $box 1] > $centre_x ? [lindex $box 1] : 1e12}}]]

# Cut a box into stripes of REGION rows with FREE rows between them, from its bottom up
proc stripes {box region free} {
  lassign $box x0 y0 x1 y1
  set pitch [expr {round(3.78 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set stripes {}
  for {set y $y0} {$y + $region * $pitch <= $y1} {incr y [expr {($region + $free) * $pitch}]} {
    lappend stripes [list $x0 $y $x1 [expr {$y + $region * $pitch}]]
  }
  return $stripes
}

# Find the standard cells of the given instance path patterns that no region holds yet
proc find_cells {patterns} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc add_region {name boxes cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  if {[llength $cells] == 0} {
    utl::error FLW 41 "region $name holds no cell"
  }
  set area 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  puts [format "Region %s: %d instances in %.0f um2" $name [llength $cells] [expr {$area / [$block getDbUnitsPerMicron] ** 2}]]
}

# Put each lane's registers in the middle LANE_REGION_ROWS rows of its own span of the channel, between
# its even and odd macro, and leave the rows along the pin edges to its logic, ties and hold cells
foreach box $bank_boxes {
  lassign $box name x0 y0 x1 y1
  if {![regexp {(u_lane_[sl][0-3])} $name -> lane]} continue
  if {[regexp -- $odd_pattern [string range $name [string first u_bank $name] end]]} {
    set lane_box($lane,x0) $x0
    set lane_box($lane,x1) $x1
    set lane_box($lane,y0) [expr {$y1 + $halo_y}]
  } else {
    set lane_box($lane,y1) [expr {$y0 - $halo_y}]
  }
}
set lane_height [expr {$::env(LANE_REGION_ROWS) * $row_height}]
foreach lane [lsort -unique [lmap key [array names lane_box] {lindex [split $key ,] 0}]] {
  set rows [expr {($lane_box($lane,y1) - $lane_box($lane,y0)) / $row_height}]
  set bottom [expr {$lane_box($lane,y0) + ($rows - $::env(LANE_REGION_ROWS)) / 2 * $row_height}]
  add_region $lane [list [list $lane_box($lane,x0) $bottom $lane_box($lane,x1) [expr {$bottom + $lane_height}]]] \
    [find_cells [list $lane.*]]
}

# Put the input register, queue and band split at the west end of the south band, beside the event
# pins, and the report unit at its east end, beside the report pins. Their registers stand in stripes
# of SOUTH_REGION_ROWS rows with SOUTH_FREE_ROWS rows between for their logic.
set south_top [expr {$stack_bottom - $halo_y}]
set band_rows [expr {($south_top - [$core yMin]) / $row_height}]
set band_top [expr {[$core yMin] + $band_rows * $row_height}]
set queue_right [expr {[$core xMin] + round($::env(QUEUE_REGION_WIDTH) * $dbu)}]
set report_left [expr {[$core xMax] - round($::env(REPORT_REGION_WIDTH) * $dbu)}]
add_region queue [stripes [list [$core xMin] [$core yMin] $queue_right $band_top] $::env(SOUTH_REGION_ROWS) \
  $::env(SOUTH_FREE_ROWS)] [find_cells {u_queue.* u_split.*}]
add_region report [stripes [list $report_left [$core yMin] [$core xMax] $band_top] $::env(SOUTH_REGION_ROWS) \
  $::env(SOUTH_FREE_ROWS)] [find_cells {u_report.*}]

# Keep the image scan, the threshold unit, the sweep sequencer and the memory test in the spine, where
# the lanes' read data and addresses meet, and in the middle of the south band below it, by the clock
# entry. The spine's stripes leave more rows free, because the lanes' read data and the threshold
# unit's wires run up and down it.
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set stack_rows [expr {($stack_bottom - [$core yMin]) / $row_height + 1}]
set spine_bottom [expr {[$core yMin] + $stack_rows * $row_height}]
set spine_x0 [expr {$spine_left + $halo_x}]
set spine_x1 [expr {$spine_right - $halo_x}]

# Put the image scan's first stage (the pair registers that take the lanes' read data) in the spine
# beside the two channels, between the macros' pin edges. Left to the shared region, the placer put
# 94 of the 164 in the south band, and their read bits then climbed down past the lower macros.
set channels [lsort -integer -index 0 -unique [lmap lane [array names lane_box *,y0] {
  set lane [lindex [split $lane ,] 0]
  list $lane_box($lane,y0) $lane_box($lane,y1)
}]]
set capture_boxes {}
set spine_boxes {}
set bottom $spine_bottom
foreach channel $channels {
  lassign $channel channel_y0 channel_y1
  lappend spine_boxes {*}[stripes [list $spine_x0 $bottom $spine_x1 $channel_y0] $::env(SPINE_REGION_ROWS) $::env(SPINE_FREE_ROWS)]
  lappend capture_boxes {*}[stripes [list $spine_x0 $channel_y0 $spine_x1 $channel_y1] $::env(SPINE_REGION_ROWS) $::env(SPINE_FREE_ROWS)]
  set bottom $channel_y1
}
lappend spine_boxes {*}[stripes [list $spine_x0 $bottom $spine_x1 $stack_top] $::env(SPINE_REGION_ROWS) $::env(SPINE_FREE_ROWS)]
add_region scan_capture $capture_boxes [find_cells {u_scan.pair_*}]
add_region spine [concat $spine_boxes \
  [stripes [list $queue_right [$core yMin] $report_left $band_top] $::env(SOUTH_REGION_ROWS) $::env(SOUTH_FREE_ROWS)]] \
  [find_cells {u_scan.* u_threshold.* u_sweep.* u_memory_test.*}]

# Put the mask unit between the mask macro's pin edge and the bank block, and the ring node, the
# registers and the rate triggers in the rest of the north band, all striped
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_64x64_c2_bm_bist"} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] mask_x0 mask_y0 mask_x1 mask_y1
}
set north_rows [expr {($stack_top + $halo_y - [$core yMin] + $row_height - 1) / $row_height}]
set north_bottom [expr {[$core yMin] + $north_rows * $row_height}]
set above_rows [expr {($mask_y1 + $halo_y - [$core yMin] + $row_height - 1) / $row_height}]
set above_mask [expr {[$core yMin] + $above_rows * $row_height}]
add_region mask_unit [stripes [list $mask_x0 $north_bottom $mask_x1 [expr {$mask_y0 - $halo_y}]] \
  $::env(SOUTH_REGION_ROWS) $::env(SOUTH_FREE_ROWS)] [find_cells {u_mask.*}]
set north_boxes [concat \
  [stripes [list [$core xMin] $north_bottom [expr {$mask_x0 - $halo_x}] [$core yMax]] $::env(NORTH_REGION_ROWS) $::env(NORTH_FREE_ROWS)] \
  [stripes [list [expr {$mask_x0 - $halo_x}] $above_mask [expr {$mask_x1 + $halo_x}] [$core yMax]] $::env(NORTH_REGION_ROWS) $::env(NORTH_FREE_ROWS)] \
  [stripes [list [expr {$mask_x1 + $halo_x}] $north_bottom [$core xMax] [$core yMax]] $::env(NORTH_REGION_ROWS) $::env(NORTH_FREE_ROWS)]]
add_region north $north_boxes [find_cells {u_ring.* u_regs.* u_ring_reset.* u_trigger_*}]

# Keep cells off both ends of the mask macro, where the registers' wires to the mask unit and the spine
# turn down past it and the first global routes ran short of vertical tracks
set clear [expr {round($::env(MASK_END_CLEAR) * $dbu)}]
odb::dbBlockage_create $block [expr {$mask_x0 - $clear}] [expr {$mask_y0 - $clear}] $mask_x0 [expr {$mask_y1 + $clear}]
odb::dbBlockage_create $block $mask_x1 [expr {$mask_y0 - $clear}] [expr {$mask_x1 + $clear}] [expr {$mask_y1 + $clear}]

# Keep cells out of the gaps between the paired macros over the whole bank block, channels included and
# out to the nearest rows, so that each gap is a clear street for the vertical wires between the bands
# and the channels
set bank_rows [dict create]
foreach box $bank_boxes {
  lassign $box name x0 y0 x1 y1
  dict lappend bank_rows $y0 [list $x0 $x1]
}
set gaps {}
dict for {bottom row} $bank_rows {
  set row [lsort -integer -index 0 $row]
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    if {[lindex $right 0] - [lindex $left 1] < $spine_right - $spine_left} {
      lappend gaps [list [lindex $left 1] [lindex $right 0]]
    }
  }
}
set street_bottom [expr {[$core yMin] + ($stack_bottom - $halo_y - [$core yMin]) / $row_height * $row_height}]
set street_top [expr {[$core yMin] + ($stack_top + $halo_y - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
foreach gap [lsort -unique $gaps] {
  lassign $gap x0 x1
  odb::dbBlockage_create $block $x0 $street_bottom $x1 $street_top
}

# Mark the keep-outs along the spine and between the bank block and the core's west and east edges as
# well, which hold no rows, so that the router counts their tracks as free
set block_left [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 1}]]
set block_right [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 3}]]
odb::dbBlockage_create $block [$core xMin] $street_bottom $block_left $street_top
odb::dbBlockage_create $block $block_right $street_bottom [$core xMax] $street_top
odb::dbBlockage_create $block $spine_left $street_bottom [expr {$spine_left + $halo_x}] $street_top
odb::dbBlockage_create $block [expr {$spine_right - $halo_x}] $street_bottom $spine_right $street_top
