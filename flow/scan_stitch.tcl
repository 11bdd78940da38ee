# Scan chain stitching

set block [ord::get_db_block]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set band_height 40.0

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
        }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# Order flip-flops in bands, up the left half of a slice and down the right half
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
proc serpentine {flops band_height descending} {
  set banded {}
  foreach inst $flops {
    lassign [location $inst] x y
    lappend banded [list [expr {int($y / $band_height)}] $x $inst]
  }
  set result {}
  set bands [lsort -integer -unique [lmap item $banded {lindex $item 0}]]
  if {$descending} {
    set bands [lreverse $bands]
  }
  set turn 0
  foreach band $bands {
    set row [lsearch -all -inline -index 0 -integer $banded $band]
    set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -real -index 1 $direction $row] {
      lappend result [lindex $item 2]
    }
    incr turn
  }
  return $result
}
proc chain_order {flops band_height} {
  set by_x [lsort -real -index 0 [lmap inst $flops {list [lindex [location $inst] 0] $inst}]]
  set half [expr {([llength $by_x] + 1) / 2}]
  set left [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}]
  set right [lmap item [lrange $by_x $half end] {lindex $item 1}]
  return [concat [serpentine $left $band_height 0] [serpentine $right $band_height 1]]
}

# Sort the scan flip-flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_sdfrbp_1 sg13g2_sdfbbp_1}} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { utl::error FLW 2 "[$inst getName] is clocked from '$root', not from clk or ring_clk" }
  }
}

# Cut the core flip-flops into equal vertical slices, one chain each
set by_x [lsort -real -index 0 [lmap inst $core_flops {list [lindex [location $inst] 0] $inst}]]
set per_chain [expr {double([llength $by_x]) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {int(round($chain * $per_chain))}]
  set last [expr {int(round(($chain + 1) * $per_chain)) - 1}]
  set chains($chain) [chain_order [lmap item [lrange $by_x $first $last] {lindex $item 1}] $band_height]
}
set chains($core_chains) [chain_order $ring_flops $band_height]

# Move a synchronizer first stage away from the end of a chain
proc first_stage {inst} {
  return [regexp {\.stage1(\\?\[\d+\\?\])?(\$|$)} [$inst getName]]
}
foreach chain [array names chains] {
  set order $chains($chain)
  set index [expr {[llength $order] - 1}]
  while {$index > 0 && [first_stage [lindex $order $index]]} {
    incr index -1
  }
  set chains($chain) [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# Return the net on a flip-flop output, making one if the output is unused
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Connect scan_in to the first flip-flop, each output to the next, and the last to scan_out
foreach chain [lsort -integer [array names chains]] {
  set order $chains($chain)
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $net
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  $output connect $net
  puts "Scan: chain $chain has [llength $order] flip-flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

