# Scan chain order by clock leaf

namespace eval ::scan_reorder {
  variable block [ord::get_db_block]
  variable core_chains [expr {$::env(SCAN_CHAINS) - 1}]
  variable die [$block getDieArea]
}

proc ::scan_reorder::is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

proc ::scan_reorder::center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan_reorder::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc ::scan_reorder::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::scan_reorder::loads {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc ::scan_reorder::repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# Return the clock leaf of a flip-flop and the net above a clock net
proc ::scan_reorder::leaf {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc ::scan_reorder::parent {net} {
  variable parents
  if {![info exists parents($net)]} {
    set parents($net) ""
    set iterm [driver $net]
    if {$iterm ne ""} {
      set inst [$iterm getInst]
      foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set parents($net) [$input getNet]
          break
        }
      }
    }
  }
  return $parents($net)
}

proc ::scan_reorder::relation {launch capture} {
  set from [leaf $launch]
  set to [leaf $capture]
  if {$from eq $to} {
    return "same leaf"
  }
  if {[parent $from] ne "" && [parent $from] eq [parent $to]} {
    return "sibling"
  }
  return "other"
}

# Index a point along a Hilbert curve over the die, which runs from the lower left to the lower right corner
proc ::scan_reorder::hilbert {point} {
  variable die
  set side 65536
  set x [expr {int(double([lindex $point 0] - [$die xMin]) / [$die dx] * ($side - 1))}]
  set y [expr {int(double([lindex $point 1] - [$die yMin]) / [$die dy] * ($side - 1))}]
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Collect the flip-flops and child nets of a clock net, through buffers, inverters and clock gates
proc ::scan_reorder::children {net} {
  set flops {}
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst]} {
      if {$pin eq "CLK"} {
        lappend flops $inst
      }
      continue
    }
    if {$pin ni {A CLK} || [[$inst getMaster] isBlock]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return [list $flops $nets]
}

# Sum the flip-flops and their positions under each clock net
proc ::scan_reorder::weigh {net} {
  variable weight
  lassign [children $net] flops nets
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [center $inst] x y
    incr count
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  foreach child $nets {
    lassign [weigh $child] child_count child_x child_y
    incr count $child_count
    set sum_x [expr {$sum_x + $child_x}]
    set sum_y [expr {$sum_y + $child_y}]
  }
  set weight($net) [list $count $sum_x $sum_y]
  return $weight($net)
}

proc ::scan_reorder::key {net} {
  variable weight
  lassign $weight($net) count sum_x sum_y
  return [hilbert [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
}

# Walk the tree depth first, each net's own flip-flops as one group and the child subtrees in curve order
proc ::scan_reorder::walk {net} {
  variable weight
  lassign [children $net] flops nets
  set items {}
  if {[llength $flops]} {
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
      lassign [center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $flops]
    lappend items [list [hilbert [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]] group $flops]
  }
  foreach child $nets {
    if {[lindex $weight($child) 0] > 0} {
      lappend items [list [key $child] net $child]
    }
  }
  set groups {}
  foreach item [lsort -integer -index 0 $items] {
    lassign $item index kind content
    if {$kind eq "group"} {
      lappend groups $content
    } else {
      lappend groups {*}[walk $content]
    }
  }
  return $groups
}

# Order the flip-flops of each group from the side of the last group towards the next
proc ::scan_reorder::flatten {groups start} {
  set order {}
  set from $start
  set count [llength $groups]
  for {set index 0} {$index < $count} {incr index} {
    set group [lindex $groups $index]
    if {$index + 1 < $count} {
      set sum_x 0
      set sum_y 0
      foreach inst [lindex $groups [expr {$index + 1}]] {
        lassign [center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set size [llength [lindex $groups [expr {$index + 1}]]]
      set to [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
    } else {
      set to $from
    }
    set dx [expr {[lindex $to 0] - [lindex $from 0]}]
    set dy [expr {[lindex $to 1] - [lindex $from 1]}]
    set ranked {}
    foreach inst $group {
      lassign [center $inst] x y
      lappend ranked [list [expr {double($x - [lindex $from 0]) * $dx + double($y - [lindex $from 1]) * $dy}] \
        [distance [list $x $y] $from] $inst]
    }
    if {$dx == 0 && $dy == 0} {
      set ranked [lsort -integer -index 1 $ranked]
    } else {
      set ranked [lsort -real -index 0 $ranked]
    }
    foreach item $ranked {
      lappend order [lindex $item 2]
    }
    set from [center [lindex $order end]]
  }
  return $order
}

# Move a synchronizer first stage away from the end of a chain
proc ::scan_reorder::first_stage {inst} {
  return [regexp {\.stage1(\\?\[\d+\\?\])?(\$|$)} [$inst getName]]
}

proc ::scan_reorder::safe_end {order} {
  set index [expr {[llength $order] - 1}]
  while {$index > 0 && [first_stage [lindex $order $index]]} {
    incr index -1
  }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# Count the hops of a chain by how far apart launch and capture sit in the tree
proc ::scan_reorder::hops {order} {
  set counts [dict create "same leaf" 0 sibling 0 other 0]
  for {set index 1} {$index < [llength $order]} {incr index} {
    dict incr counts [relation [lindex $order [expr {$index - 1}]] [lindex $order $index]]
  }
  return $counts
}

# Find the net that feeds the first scan data pin after a scan input, through its port buffer
proc ::scan_reorder::entry_net {bterm} {
  set pending [list [$bterm getNet]]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list $net $inst]
      } elseif {[repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 31 "[$bterm getName] reaches [llength $found] scan data pins, not one"
  }
  return [lindex $found 0]
}

# Find the pin or port that carries a chain's last output to its scan output, and the flip-flop behind it
proc ::scan_reorder::exit_point {bterm} {
  set attach $bterm
  set net [$bterm getNet]
  set shared 0
  set inverted 0
  while 1 {
    set iterm [driver $net]
    if {$iterm eq ""} {
      utl::error FLW 32 "[$bterm getName] has no driver on [$net getName]"
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      return [list $attach $inst $inverted]
    }
    if {![repeater $inst]} {
      utl::error FLW 33 "[$bterm getName] is driven through [$inst getName], not a buffer"
    }
    set input [$inst findITerm A]
    set above [$input getNet]
    if {!$shared && [loads $net] == 1} {
      set attach $input
    } else {
      set shared 1
      if {[string match *inv* [[$inst getMaster] getName]]} {
        set inverted [expr {1 - $inverted}]
      }
    }
    set net $above
  }
}

proc ::scan_reorder::output_net {inst} {
  variable block
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Order the scan flip-flops of each clock by its built tree
set ::scan_reorder::all_flops {}
foreach inst [$::scan_reorder::block getInsts] {
  if {[::scan_reorder::is_scan_flop $inst]} {
    lappend ::scan_reorder::all_flops $inst
  }
}
foreach clock {clk ring_clk} {
  set root [[$::scan_reorder::block findBTerm $clock] getNet]
  ::scan_reorder::weigh $root
  set ::scan_reorder::groups($clock) [::scan_reorder::walk $root]
  set ::scan_reorder::count($clock) 0
  foreach group $::scan_reorder::groups($clock) {
    incr ::scan_reorder::count($clock) [llength $group]
  }
}
set stitched [expr {$::scan_reorder::count(clk) + $::scan_reorder::count(ring_clk)}]
if {$stitched != [llength $::scan_reorder::all_flops]} {
  utl::error FLW 34 "the clock trees reach $stitched of [llength $::scan_reorder::all_flops] scan flip-flops"
}

# Read the chains as stitched, for their ports and for comparison
set ::scan_reorder::old_hops [dict create "same leaf" 0 sibling 0 other 0]
foreach inst $::scan_reorder::all_flops {
  set net [[$inst findITerm SCD] getNet]
  while {$net ne "NULL"} {
    set iterm [::scan_reorder::driver $net]
    if {$iterm eq ""} break
    set source [$iterm getInst]
    if {[::scan_reorder::is_scan_flop $source]} {
      dict incr ::scan_reorder::old_hops [::scan_reorder::relation $source $inst]
      break
    }
    if {![::scan_reorder::repeater $source]} break
    set net [[$source findITerm A] getNet]
  }
}
for {set chain 0} {$chain <= $::scan_reorder::core_chains} {incr chain} {
  set input [$::scan_reorder::block findBTerm "scan_in\[$chain\]"]
  set output [$::scan_reorder::block findBTerm "scan_out\[$chain\]"]
  lassign [::scan_reorder::entry_net $input] ::scan_reorder::entry($chain) first
  lassign [::scan_reorder::exit_point $output] ::scan_reorder::exit($chain) last inverted
  if {$inverted} {
    utl::warn FLW 35 "scan_out\[$chain\] reads its last flip-flop through a shared inverter, so the chain's polarity changes"
  }
  set ::scan_reorder::input_at($chain) [::scan_reorder::center $input]
  set ::scan_reorder::output_at($chain) [::scan_reorder::center $output]
}

# Cut the core order into equal chains at the scan inputs' side, and keep the ring chain whole
set core_order [::scan_reorder::flatten $::scan_reorder::groups(clk) $::scan_reorder::input_at(0)]
set per_chain [expr {double([llength $core_order]) / $::scan_reorder::core_chains}]
for {set chain 0} {$chain < $::scan_reorder::core_chains} {incr chain} {
  set first [expr {int(round($chain * $per_chain))}]
  set last [expr {int(round(($chain + 1) * $per_chain)) - 1}]
  set ::scan_reorder::chains($chain) [lrange $core_order $first $last]
}
set ::scan_reorder::chains($::scan_reorder::core_chains) \
  [::scan_reorder::flatten $::scan_reorder::groups(ring_clk) $::scan_reorder::input_at($::scan_reorder::core_chains)]

# Turn a chain round where that shortens the wires to its ports
foreach chain [lsort -integer [array names ::scan_reorder::chains]] {
  set order $::scan_reorder::chains($chain)
  set forward [expr {[::scan_reorder::distance $::scan_reorder::input_at($chain) [::scan_reorder::center [lindex $order 0]]] +
    [::scan_reorder::distance [::scan_reorder::center [lindex $order end]] $::scan_reorder::output_at($chain)]}]
  set backward [expr {[::scan_reorder::distance $::scan_reorder::input_at($chain) [::scan_reorder::center [lindex $order end]]] +
    [::scan_reorder::distance [::scan_reorder::center [lindex $order 0]] $::scan_reorder::output_at($chain)]}]
  if {$backward < $forward} {
    set order [lreverse $order]
  }
  set ::scan_reorder::chains($chain) [::scan_reorder::safe_end $order]
}

# Take every scan data pin off its net, keeping the nets that lose one
set ::scan_reorder::emptied {}
foreach inst $::scan_reorder::all_flops {
  set iterm [$inst findITerm SCD]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend ::scan_reorder::emptied $net
    $iterm disconnect
  }
}

# Connect each chain from its entry net through the outputs, and move its scan output to the new last flip-flop
set ::scan_reorder::touched {}
foreach chain [lsort -integer [array names ::scan_reorder::chains]] {
  set order $::scan_reorder::chains($chain)
  set net $::scan_reorder::entry($chain)
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    lappend ::scan_reorder::touched $net
    set net [::scan_reorder::output_net $inst]
  }
  set attach $::scan_reorder::exit($chain)
  lappend ::scan_reorder::emptied [$attach getNet]
  $attach disconnect
  $attach connect $net
  lappend ::scan_reorder::touched $net
}

# Remove the buffers and inverters left without loads, and the nets left without pins
set ::scan_reorder::removed 0
set pending [lsort -unique $::scan_reorder::emptied]
while {[llength $pending]} {
  set next {}
  foreach net $pending {
    if {[::scan_reorder::loads $net] > 0} continue
    set iterm [::scan_reorder::driver $net]
    if {$iterm ne "" && [::scan_reorder::repeater [$iterm getInst]] && ![[$iterm getInst] isDoNotTouch]} {
      set inst [$iterm getInst]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      incr ::scan_reorder::removed
      if {$input ne "NULL"} {
        lappend next $input
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set pending [lsort -unique $next]
}

# Check that every chain runs from its scan input to its scan output through its own flip-flops
set ::scan_reorder::seen [dict create]
for {set chain 0} {$chain <= $::scan_reorder::core_chains} {incr chain} {
  set order $::scan_reorder::chains($chain)
  set net $::scan_reorder::entry($chain)
  foreach inst $order {
    if {[[$inst findITerm SCD] getNet] ne $net} {
      utl::error FLW 36 "chain $chain lost its link into [$inst getName]"
    }
    if {[dict exists $::scan_reorder::seen [$inst getName]]} {
      utl::error FLW 37 "[$inst getName] sits in two chains"
    }
    dict set ::scan_reorder::seen [$inst getName] $chain
    set net [[$inst findITerm Q] getNet]
  }
  if {[$::scan_reorder::exit($chain) getNet] ne $net} {
    utl::error FLW 38 "chain $chain does not reach scan_out\[$chain\]"
  }
}
if {[dict size $::scan_reorder::seen] != [llength $::scan_reorder::all_flops]} {
  utl::error FLW 39 "[expr {[llength $::scan_reorder::all_flops] - [dict size $::scan_reorder::seen]}] scan flip-flops are on no chain"
}
foreach net [lsort -unique $::scan_reorder::touched] {
  if {[::scan_reorder::driver $net] eq "" && [llength [$net getBTerms]] == 0 || [::scan_reorder::loads $net] == 0} {
    utl::error FLW 40 "[$net getName] is left without a driver or a load"
  }
}

# Report the chains and their hops
proc ::scan_reorder::hop_text {counts} {
  return "[dict get $counts {same leaf}] same leaf, [dict get $counts sibling] sibling, [dict get $counts other] farther"
}
set ::scan_reorder::new_hops [dict create "same leaf" 0 sibling 0 other 0]
foreach chain [lsort -integer [array names ::scan_reorder::chains]] {
  set order $::scan_reorder::chains($chain)
  set counts [::scan_reorder::hops $order]
  dict for {kind count} $counts {
    dict incr ::scan_reorder::new_hops $kind $count
  }
  set first_at [::scan_reorder::center [lindex $order 0]]
  set last_at [::scan_reorder::center [lindex $order end]]
  set input_wire [ord::dbu_to_microns [::scan_reorder::distance $::scan_reorder::input_at($chain) $first_at]]
  set output_wire [ord::dbu_to_microns [::scan_reorder::distance $last_at $::scan_reorder::output_at($chain)]]
  puts [format "Scan reorder: chain %d has %d flip-flops, hops %d on the same leaf, %d to a sibling leaf,\
    %d farther, ports %.0f and %.0f um away" $chain [llength $order] [dict get $counts "same leaf"] \
    [dict get $counts sibling] [dict get $counts other] $input_wire $output_wire]
}
puts "Scan reorder: hops before [::scan_reorder::hop_text $::scan_reorder::old_hops]"
puts "Scan reorder: hops after [::scan_reorder::hop_text $::scan_reorder::new_hops],\
  $::scan_reorder::removed buffers removed"

# Estimate the new scan wires for the repairs that follow
estimate_parasitics -placement
