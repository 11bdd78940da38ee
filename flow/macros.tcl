# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_left}]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_bottom}]
set row_height 3.78
set site_width 0.48

set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set mask_master RM_IHPSG13_1P_64x64_c2_bm_bist
set bank_width 685.49
set bank_height 219.77
set mask_height 64.36

# Keep-out around every macro, matching the row cuts
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)

# Size the channels from their track count. A half-channel (one column of
# channel A or B) carries about 100 horizontal wires to the spine: 64 scan
# bits, 18 read and write address bits, 4 mask bits and about 10 controls.
# Half of them go on Metal5 and half on Metal3, where the lane rows use about
# half the tracks for their own wiring, so the wires alone need
# 50 / 0.5 = 100 Metal3 tracks (42 um). The cells need more: two lanes
# (200 flip-flops and about 600 gates), the tie cells of both banks' unused
# inputs (about 250 a bank), their hold delay cells (about 90 a bank) and some
# of the scan compare come to about 28,000 um2, and at the 60% density that
# leaves room for the ECOs that is 28,000 / 0.6 / 685 = 68 um, or 18 rows
# (162 Metal3 tracks). A 5 um keep-out at each pin edge makes the channel 78 um.
set channel_rows $::env(CHANNEL_ROWS)
set channel_width [expr {$channel_rows * $row_height + 2 * $halo_y}]
puts [format "Floorplan: channels of %d rows, %.2f um between pin edges (%d Metal3 tracks)" \
  $channel_rows $channel_width [expr {int($channel_rows * $row_height / 0.42)}]]

# Stack each column from the bottom: bank 3 (MX), channel B, bank 2 (R0),
# bank 1 (MX) back to back with bank 2, channel A, bank 0 (R0). The gap
# between banks 1 and 2 takes up the rounding that puts channel A on whole rows.
set stack_height [expr {4 * $bank_height + 2 * $channel_width + $halo_y}]
set group_height [expr {$stack_height + $::env(MASK_UNIT_GAP) + $mask_height}]
set group_shift [expr {[info exists ::env(BANK_GROUP_SHIFT)] ? $::env(BANK_GROUP_SHIFT) : 0}]
set stack_bottom [expr {$core_bottom + ($core_height - $group_height) / 2 - $group_shift}]
set first_row [expr {ceil(($stack_bottom - $core_bottom + $bank_height + $halo_y) / $row_height)}]
set channel_b [expr {$core_bottom + $first_row * $row_height}]
set bank_y(3) [expr {$channel_b - $halo_y - $bank_height}]
set bank_y(2) [expr {$channel_b + $channel_rows * $row_height + $halo_y}]
set channel_a [expr {$core_bottom + ceil(($bank_y(2) + 2 * $bank_height + 2 * $halo_y - $core_bottom) / $row_height) * $row_height}]
set bank_y(1) [expr {$channel_a - $halo_y - $bank_height}]
set bank_y(0) [expr {$channel_a + $channel_rows * $row_height + $halo_y}]
array set bank_orient {0 R0 1 MX 2 R0 3 MX}

# Put a column of banks on each side of the spine
set spine_width $::env(SPINE_WIDTH)
set center_x [expr {$core_left + $core_width / 2}]
proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}
set column_x(west) [snap [expr {$center_x - $spine_width / 2 - $bank_width}] $site_width $core_left]
set column_x(east) [snap [expr {$center_x + $spine_width / 2}] $site_width $core_left]

# Place the banks by instance path. Unset, the short banks take the west column and the long banks the
# east one, bank k in slot k. BANK_PAIRING=1 puts long bank k across a channel from short bank k, pairs 0
# and 1 west and pairs 2 and 3 east, short bank above the channel, so that each pair's sum wires stay in
# their half-channel.
set pairing [env_var_equals BANK_PAIRING 1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  if {![regexp {u_lane_([sl])([0-3])} [$inst getName] -> lane bank]} {
    utl::error FLW 1 "bank [$inst getName] has no lane in its path"
  }
  if {$pairing} {
    set column [expr {$bank < 2 ? "west" : "east"}]
    set slot [expr {2 * ($bank % 2) + ($lane eq "l")}]
  } else {
    set column [expr {$lane eq "s" ? "west" : "east"}]
    set slot $bank
  }
  place_macro -macro_name [$inst getName] -location [list $column_x($column) $bank_y($slot)] \
    -orientation $bank_orient($slot) -exact
  $inst setPlacementStatus FIRM
}

# Put the mask macro above the spine, pins down, with the mask unit below it
set mask_y [expr {$bank_y(0) + $bank_height + $::env(MASK_UNIT_GAP)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $mask_master} continue
  set mask_x [snap [expr {$center_x - [ord::dbu_to_microns [[$inst getMaster] getWidth]] / 2}] $site_width $core_left]
  place_macro -macro_name [$inst getName] -location [list $mask_x $mask_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

