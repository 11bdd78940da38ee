# ECO room: free clock sinks and local density

# Read the layout unless a caller has loaded one
if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(LAYOUT_DB)
}
set block [ord::get_db_block]
set failures 0

# Count the sinks of the clock leaf of each rate trigger's decision register
puts "Checking the clock leaves of the rate triggers' decision registers (limit: fewer than 8 sinks)"
foreach inst [$block getInsts] {
  if {![regexp {^u_trigger_[sl][01]\.fired} [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  set verdict ok
  if {$sinks >= 8} {
    set verdict "FAIL, no free sink"
    incr failures
  }
  puts [format "  %-34s leaf %-22s %d sinks, %s" [$inst getName] [$net getName] $sinks $verdict]
}

# Map the cell density in 40 um bins, fill aside
set bin [ord::microns_to_dbu 40.0]
set bin_area [expr {double($bin) * $bin}]
set density_map [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  dict incr density_map $key [expr {[$box dx] * [$box dy]}]
}

# Average the density of the bins that hold each trigger's and each lane's cells
puts "Checking the local density around the triggers and lanes in 40 um bins (limit: 60% on average)"
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_trigger_[sl][01]|u_lane_[sl][0-3])\.} [$inst getName] -> group]} {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  }
}
foreach group [lsort [dict keys $groups]] {
  set keys [dict get $groups $group]
  set total 0.0
  set highest 0.0
  foreach key $keys {
    set density [expr {100.0 * [dict get $density_map $key] / $bin_area}]
    set total [expr {$total + $density}]
    if {$density > $highest} {
      set highest $density
    }
  }
  set mean [expr {$total / [llength $keys]}]
  set verdict ok
  if {$mean > 60.0} {
    set verdict FAIL
    incr failures
  }
  puts [format "  %-14s %4d cells, bin density %5.1f%% on average, %5.1f%% at most, %s" $group [llength $keys] \
    $mean $highest $verdict]
}

if {$failures == 0} {
  puts "ECO room: PASS"
} else {
  puts "ECO room: FAIL ($failures)"
  exit 1
}
