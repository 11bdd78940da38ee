# Macro placement of the single-port banks

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_left}]
set row_height 3.78
set site_width 0.48
proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}
proc snap_up {value pitch origin} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

# Find each lane's even and odd macro by master and instance path
set bank_master [[ord::get_db] findMaster $::env(BANK_MASTER)]
set mask_master [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set even_pattern [expr {[info exists ::env(BANK_EVEN_PATTERN)] ? $::env(BANK_EVEN_PATTERN) : {even}}]
set odd_pattern [expr {[info exists ::env(BANK_ODD_PATTERN)] ? $::env(BANK_ODD_PATTERN) : {odd}}]
array set macros {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $bank_master} continue
  set name [$inst getName]
  if {![regexp {u_lane_([sl])([0-3])} $name -> interval lane]} {
    utl::error FLW 31 "macro $name has no lane in its path"
  }
  set even [regexp -- $even_pattern [string range $name [string first u_bank $name] end]]
  set odd [regexp -- $odd_pattern [string range $name [string first u_bank $name] end]]
  if {$even == $odd} {
    utl::error FLW 32 "macro $name is not told even or odd by /$even_pattern/ and /$odd_pattern/"
  }
  set word [expr {$even ? "even" : "odd"}]
  if {[info exists macros($interval$lane,$word)]} {
    utl::error FLW 33 "lane $interval$lane has two $word macros"
  }
  set macros($interval$lane,$word) $inst
}
if {[array size macros] != 16} {
  utl::error FLW 34 "[array size macros] single-port bank macros found, not 16"
}

# Keep-out around every macro, matching the row cuts
set halo_y $::env(MACRO_HALO_Y)

# Stack each column from the bottom, above a south band of SOUTH_BAND_ROWS rows: the odd macros of
# channel B facing up (MX), channel B, its even macros facing down (R0), back to back with the odd
# macros of channel A, channel A, and its even macros. The even and odd macro of a lane stand at the
# same x, so that bit j of both read buses meets across the channel.
set channel_rows $::env(CHANNEL_ROWS)
set channel_width [expr {$channel_rows * $row_height}]
set stack_bottom [expr {$core_bottom + $::env(SOUTH_BAND_ROWS) * $row_height + $halo_y}]
set channel_b [snap_up [expr {$stack_bottom + $bank_height + $halo_y}] $row_height $core_bottom]
set row_y(0) [expr {$channel_b - $halo_y - $bank_height}]
set row_y(1) [expr {$channel_b + $channel_width + $halo_y}]
set channel_a [snap_up [expr {$row_y(1) + 2 * $bank_height + 2 * $halo_y}] $row_height $core_bottom]
set row_y(2) [expr {$channel_a - $halo_y - $bank_height}]
set row_y(3) [expr {$channel_a + $channel_width + $halo_y}]
puts [format "Floorplan: channels of %d rows (%.2f um) at %.2f and %.2f um, bank stack %.2f to %.2f um" \
  $channel_rows $channel_width $channel_b $channel_a $row_y(0) [expr {$row_y(3) + $bank_height}]]

# Lanes 0 and 1 take channel A, lanes 2 and 3 channel B. In each half-channel the even lane stands
# beside the spine and the odd lane beyond it.
set spine_width $::env(SPINE_WIDTH)
set center_x [expr {$core_left + $core_width / 2}]
set pair_gap $::env(BANK_PAIR_GAP)
set inner(w) [snap [expr {$center_x - $spine_width / 2 - $bank_width}] $site_width $core_left]
set outer(w) [snap [expr {$inner(w) - $pair_gap - $bank_width}] $site_width $core_left]
set inner(e) [snap [expr {$center_x + $spine_width / 2}] $site_width $core_left]
set outer(e) [snap [expr {$inner(e) + $bank_width + $pair_gap}] $site_width $core_left]
puts [format "Floorplan: bank block %.2f to %.2f um, spine %.2f to %.2f um" \
  $outer(w) [expr {$outer(e) + $bank_width}] [expr {$inner(w) + $bank_width}] $inner(e)]

foreach key [lsort [array names macros]] {
  lassign [split $key ,] lane word
  regexp {([sl])([0-3])} $lane -> interval number
  set side [expr {$interval eq "s" ? "w" : "e"}]
  set x [expr {$number % 2 == 0 ? $inner($side) : $outer($side)}]
  set row [expr {($number < 2 ? 2 : 0) + ($word eq "even")}]
  set orientation [expr {$word eq "even" ? "R0" : "MX"}]
  set inst $macros($key)
  place_macro -macro_name [$inst getName] -location [list $x $row_y($row)] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Put the mask macro above the spine, pins down, with the mask unit below it
set mask_y [expr {$row_y(3) + $bank_height + $::env(MASK_UNIT_GAP)}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $mask_master} continue
  set mask_x [snap [expr {$center_x - [ord::dbu_to_microns [$mask_master getWidth]] / 2}] $site_width $core_left]
  place_macro -macro_name [$inst getName] -location [list $mask_x $mask_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Cut the placement regions around the macros
source [file join [file dirname [info script]] single_port_regions.tcl]
