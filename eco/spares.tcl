# Spare gates of the flight database

set out $::env(ECO_OUT)
read_db [expr {[info exists ::env(SPARE_START)] ? $::env(SPARE_START) : "$out/6_1_eco2.odb"}]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/fastroute.tcl
source eco/edit.tcl

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set ::start_place([$inst getName]) [$inst getLocation]
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Find the banks, the mask macro and the core. BANK_MASTER names another bank macro, and the macros
# of one row of a column then count as one bank.
set bank_master [expr {[info exists ::env(BANK_MASTER)] ? $::env(BANK_MASTER) : "RM_IHPSG13_2P_512x32_c2_bm_bist"}]
set core [$block getCoreArea]
set halo_x [um $::env(MACRO_HALO_X)]
set halo_y [um $::env(MACRO_HALO_Y)]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set banks(west) {}
set banks(east) {}
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  if {[[$inst getMaster] getName] eq $bank_master} {
    set side [expr {[$box xMax] < $centre_x ? "west" : "east"}]
    lappend banks($side) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach side {west east} {
  set rows [dict create]
  foreach bank $banks($side) {
    lassign $bank x0 y0 x1 y1
    if {[dict exists $rows $y0]} {
      lassign [dict get $rows $y0] rx0 ry0 rx1 ry1
      set bank [list [expr {min($x0, $rx0)}] $y0 [expr {max($x1, $rx1)}] [expr {max($y1, $ry1)}]]
    }
    dict set rows $y0 $bank
  }
  set banks($side) [dict values $rows]
}
foreach side {west east} {
  if {[llength $banks($side)] != 4} {
    utl::error ECO 20 "the $side bank column holds [llength $banks($side)] banks, not 4"
  }
  set banks($side) [lsort -integer -index 1 $banks($side)]
  set column($side) [list [tcl::mathfunc::min {*}[lmap bank $banks($side) {lindex $bank 0}]] \
    [tcl::mathfunc::max {*}[lmap bank $banks($side) {lindex $bank 2}]]]
}
set stack_bottom [expr {[lindex $banks(west) 0 1] - $halo_y}]
set stack_top [expr {[lindex $banks(west) end 3] + $halo_y}]
set spine_left [expr {[lindex $column(west) 1] + $halo_x}]
set spine_right [expr {[lindex $column(east) 0] - $halo_x}]

# Keep the spares out of the bank channels, whose tracks the lanes need
foreach side {west east} {
  lassign $column($side) left right
  foreach {lower upper} {0 1 2 3} {
    lappend blocked [list [expr {$left - $halo_x}] [lindex $banks($side) $lower 3] \
      [expr {$right + $halo_x}] [lindex $banks($side) $upper 1]]
  }
}

# Name the standard-cell regions of the floorplan
set regions [dict create \
  south [list [$core xMin] [$core yMin] [$core xMax] $stack_bottom] \
  ring [list [$core xMin] $stack_top $spine_left [$core yMax]] \
  mask_unit [list $spine_left $stack_top $spine_right [$core yMax]] \
  rate_trigger [list $spine_right $stack_top [$core xMax] [$core yMax]] \
  west [list [$core xMin] $stack_bottom [expr {[lindex $column(west) 0] - $halo_x}] $stack_top] \
  east [list [expr {[lindex $column(east) 1] + $halo_x}] $stack_bottom [$core xMax] $stack_top] \
  spine [list $spine_left $stack_bottom $spine_right $stack_top]]

# Drop the regions named in SPARE_SKIP_REGIONS, and any region narrower than SPARE_MIN_REGION um in
# either direction, such as the strip that a bank block as wide as the core leaves beside it; unset,
# every region stays
if {[info exists ::env(SPARE_SKIP_REGIONS)]} {
  foreach name $::env(SPARE_SKIP_REGIONS) {
    puts "ECO: the $name region gets no cluster"
    set regions [dict remove $regions $name]
  }
}
if {[info exists ::env(SPARE_MIN_REGION)]} {
  dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {min($x1 - $x0, $y1 - $y0) < [um $::env(SPARE_MIN_REGION)]} {
      puts "ECO: the $name region is under $::env(SPARE_MIN_REGION) um across and gets no cluster"
      set regions [dict remove $regions $name]
    }
  }
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Set the grid pitch for about 40 clusters over the regions
set area 0.0
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
}
set pitch [expr {sqrt($area / $::env(SPARE_CLUSTERS))}]
puts [format "ECO: grid pitch %.1f um for %d clusters" [expr {$pitch / $dbu}] $::env(SPARE_CLUSTERS)]

# Put grid points at the centres of each region's cells, and move a point that falls on a macro
# or a channel to the free side of it
set points {}
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
  set rows [expr {max(1, round(($y1 - $y0) / $pitch))}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {round($x0 + ($i + 0.5) * ($x1 - $x0) / $columns)}]
      set y [expr {round($y0 + ($j + 0.5) * ($y1 - $y0) / $rows)}]
      foreach keep_out $blocked {
        if {![inside $x $y $keep_out]} continue
        lassign $keep_out kx0 ky0 kx1 ky1
        set below [expr {$ky0 - [um 15]}]
        set above [expr {$ky1 + [um 15]}]
        set y [expr {$below >= $y0 && ($y - $below < $above - $y || $above >= $y1) ? $below : $above}]
      }
      set clear [inside $x $y $box]
      foreach keep_out $blocked {
        if {[inside $x $y $keep_out]} {
          set clear 0
        }
      }
      if {$clear} {
        lappend points [list $name $x $y]
      } else {
        puts [format "ECO: no free point in cell %d,%d of the %s region" $i $j $name]
      }
    }
  }
}

# Map the cell area in 20 um bins, fill aside
set bin [um 20]
set cell_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $::fill_masters} continue
  set box [$inst getBBox]
  dict incr cell_area [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}] \
    [expr {[$box dx] * [$box dy]}]
}

# Choose how the points move. The released rule, "cells", takes the nearest free bin whose 60 um square
# is at most a third used by cells, or else the emptiest. "wires" takes the nearest free bin whose own
# Metal2 wiring fills at most SPARE_METAL2 of its track length, or else the least wired one, because
# the router moves every design wire that runs over a spare cell, and in crowded logic that does not
# converge. "grid" leaves the points where they are.
set point_rule [expr {[info exists ::env(SPARE_POINTS)] ? $::env(SPARE_POINTS) : "cells"}]
if {$point_rule ni {cells wires grid}} {
  utl::error ECO 24 "SPARE_POINTS is $point_rule, not cells, wires or grid"
}
set reach [expr {$point_rule eq "grid" ? -1 : int($pitch / 3 / $bin)}]

# Map the signal wiring on Metal2 in the same bins
if {$point_rule eq "wires"} {
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  set metal2_limit [expr {[info exists ::env(SPARE_METAL2)] ? $::env(SPARE_METAL2) : 0.05}]
  set track_length [expr {double($bin) * $bin / [$metal2 getPitch]}]
  set metal2_length [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [$shape getTechLayer] ne $metal2} continue
      set bin_x [expr {([$shape xMin] + [$shape xMax]) / 2 / $bin}]
      for {set bin_y [expr {[$shape yMin] / $bin}]} {$bin_y <= [$shape yMax] / $bin} {incr bin_y} {
        set length [expr {min([$shape yMax], ($bin_y + 1) * $bin) - max([$shape yMin], $bin_y * $bin)}]
        dict incr metal2_length $bin_x,$bin_y [expr {max($length, [$shape getDX])}]
      }
    }
  }
}

# Move each point by the rule
set moved_points {}
foreach point $points {
  lassign $point name x y
  set box [dict get $regions $name]
  set best {}
  for {set i [expr {-$reach}]} {$i <= $reach} {incr i} {
    for {set j [expr {-$reach}]} {$j <= $reach} {incr j} {
      set bin_x [expr {$x / $bin + $i}]
      set bin_y [expr {$y / $bin + $j}]
      set centre_x [expr {$bin_x * $bin + $bin / 2}]
      set centre_y [expr {$bin_y * $bin + $bin / 2}]
      if {![inside $centre_x $centre_y $box]} continue
      set clear 1
      foreach keep_out $blocked {
        lassign $keep_out kx0 ky0 kx1 ky1
        if {$centre_x > $kx0 - $bin && $centre_x < $kx1 + $bin && $centre_y > $ky0 - $bin && $centre_y < $ky1 + $bin} {
          set clear 0
        }
      }
      if {!$clear} continue
      if {$point_rule eq "wires"} {
        set used [expr {[dict exists $metal2_length $bin_x,$bin_y] ? [dict get $metal2_length $bin_x,$bin_y] / $track_length : 0.0}]
        set crowded [expr {$used > $metal2_limit ? $used : 0}]
      } else {
        set used 0
        for {set di -1} {$di <= 1} {incr di} {
          for {set dj -1} {$dj <= 1} {incr dj} {
            set key [expr {$bin_x + $di}],[expr {$bin_y + $dj}]
            if {[dict exists $cell_area $key]} {
              incr used [dict get $cell_area $key]
            }
          }
        }
        set crowded [expr {3 * $used > 9 * $bin * $bin ? $used : 0}]
      }
      set score [list $crowded [expr {abs($i) + abs($j)}] $used $centre_x $centre_y]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
          ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
        set best $score
      }
    }
  }
  if {$best ne "" && $point_rule eq "wires"} {
    lassign $best crowded distance used x y
    puts [format "ECO: %s point moved %d bins, %.0f%% of its bin's Metal2 tracks used" $name $distance [expr {100.0 * $used}]]
  } elseif {$best ne ""} {
    lassign $best crowded distance used x y
    puts [format "ECO: %s point moved %d bins, %.0f%% of its 60 um square used" $name $distance \
      [expr {100.0 * $used / (9.0 * $bin * $bin)}]]
  }
  lappend moved_points [list $name $x $y]
}
set points $moved_points

# Add the clusters, every input on a tie cell of its cluster and every output open. With
# SPARE_BEFORE_ROUTE=1 the start is a placed database with its clock tree, and the flow's own global
# and detailed routing route the ties later, around the spares; unset, the start is routed.
set before_route [expr {[info exists ::env(SPARE_BEFORE_ROUTE)] && $::env(SPARE_BEFORE_ROUTE)}]
if {!$before_route} {
  global_route -start_incremental
}
set cluster_cells {
  inv_a sg13g2_inv_2 inv_b sg13g2_inv_2 nand_a sg13g2_nand2_1 nand_b sg13g2_nand2_1
  nor_a sg13g2_nor2_1 nor_b sg13g2_nor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
  mux sg13g2_mux2_1 xor sg13g2_xor2_1
}

# Set the tie cells of a cluster and the input pins that each one drives. The released cluster has a
# tielo and a tiehi with 11 and 10 pins. SPARE_TIES=3 adds a second tielo, and the pins split 8, 8
# and 5, so that no tie net exceeds the Liberty fanout limit of 8.
set tie_count [expr {[info exists ::env(SPARE_TIES)] ? $::env(SPARE_TIES) : 2}]
if {$tie_count ni {2 3}} {
  utl::error ECO 22 "SPARE_TIES is $tie_count, not 2 or 3"
}
set ties [lrange {
  tielo sg13g2_tielo L_LO low
  tiehi sg13g2_tiehi L_HI high
  tielo_b sg13g2_tielo L_LO low_b
} 0 [expr {4 * $tie_count - 1}]]
set tie_loads [dict get {2 {11 10} 3 {8 8 5}} $tie_count]
if {[info exists ::env(SPARE_TIE_LOADS)]} {
  set tie_loads $::env(SPARE_TIE_LOADS)
}

# Check that the split covers every input of a cluster
set input_count 0
foreach {role master} $cluster_cells {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr input_count
    }
  }
}
if {[llength $tie_loads] != $tie_count || [tcl::mathop::+ {*}$tie_loads] != $input_count} {
  utl::error ECO 23 "SPARE_TIE_LOADS {$tie_loads} does not split $input_count inputs over $tie_count tie nets"
}
puts "ECO: $tie_count tie cells a cluster, driving [join $tie_loads /] input pins"

set count 0
foreach point $points {
  lassign $point region x y
  set prefix [format "spare_%02d" $count]

  # Add the tie cells at the point ahead of the gates, as in the released cluster
  set nets {}
  foreach {role master pin suffix} $ties {
    set net [odb::dbNet_create $block ${prefix}_$suffix]
    touch $net
    lappend nets $net
  }
  foreach {role master pin suffix} $ties net $nets {
    add_cell $master ${prefix}_$role [dict create $pin $net] [list $x $y]
  }

  # Deal the inputs over the tie nets in turn, passing over a net that has its share
  set left $tie_loads
  set turn 0
  foreach {role master} $cluster_cells {
    set pins [dict create]
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      while {[lindex $left $turn] == 0} {
        set turn [expr {($turn + 1) % $tie_count}]
      }
      dict set pins [$mterm getName] [lindex $nets $turn]
      lset left $turn [expr {[lindex $left $turn] - 1}]
      set turn [expr {($turn + 1) % $tie_count}]
    }
    add_cell $master ${prefix}_$role $pins [list $x $y]
  }
  puts [format "ECO: cluster %s in the %s region at %.1f %.1f um" $prefix $region \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr count
}

# Legalize the spares with every other cell locked and keep them from repair
place_new_cells
count_moved
foreach cell $::eco_cells {
  $cell setDoNotTouch 1
}
if {$before_route} {
  puts "ECO: [llength $::eco_cells] spare cells in $count clusters, [dict size $::eco_nets] nets left to the router"
  write_db $::env(SPARE_DB_OUT)
  exit
}

# Route their ties
reroute $out/spares_route_drc.rpt

# Stop where the router left markers, since the spares' tie nets then short or crowd their neighbours
set report [open $out/spares_route_drc.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
if {$markers > 0} {
  utl::error ECO 21 "the router left $markers markers around the spares (spares_route_drc.rpt)"
}
puts "ECO: [llength $::eco_cells] spare cells in $count clusters, [dict size $::eco_nets] nets routed"
write_db $out/6_1_fill.odb
