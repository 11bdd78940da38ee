# Scan enable distribution

# Group loads into clusters of at most eight by halving the longer side of their bounding box
proc clusters {items} {
  if {[llength $items] <= 8} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]]] [clusters [lrange $sorted $half end]]]
}

# Build a tree of eight-load clusters from a root net, larger buffers on the wider upper levels
proc build_tree {items root_net prefix} {
  set block [ord::get_db_block]
  set level 0
  set count 0
  set tree {}
  while {[llength $items] > 1 || $level == 0} {
    set cell [lindex {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 3)}]]
    set master [[ord::get_db] findMaster $cell]
    set next {}
    set index 0
    foreach group [clusters $items] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $master "${prefix}_buffer_${level}_$index"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend tree $buffer
      set net [odb::dbNet_create $block "${prefix}_${level}_$index"]
      [$buffer findITerm X] connect $net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $root_net
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr count
    }
    puts "Scan: $prefix level $level has $index $cell buffers"
    set items $next
    incr level
  }
  foreach buffer $tree {
    $buffer setDoNotTouch 1
  }
  return $count
}

# Budget settings
proc budget_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Derive the budgets from the slow Liberty and the wire estimates. The timer gives no capacitance
# limit of a library pin, so the buffers' limits are read from the Liberty text.
proc load_budgets {} {
  global budget
  set buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set share [budget_setting SCAN_ENABLE_SHARE 0.1]
  set budget [dict create buffers $buffers fanout [budget_setting SCAN_ENABLE_FANOUT 6] \
    leaf_reach [budget_setting SCAN_ENABLE_LEAF_REACH 80] reach [budget_setting SCAN_ENABLE_REACH 600]]
  foreach file $::env(LIB_FILES) {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp {cell \(\"?sg13g2_buf_2\"?\)} $text]} continue
    regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> transition
    foreach cell $buffers {
      regexp -indices "cell \\(\"?$cell\"?\\)" $text position
      regexp -start [lindex $position 1] {max_capacitance\s*:\s*([0-9.]+)} $text -> capacitance
      dict set budget capacitance $cell [expr {$share * $capacitance}]
    }
  }
  if {![info exists transition]} {
    utl::error FLW 22 "no Liberty of LIB_FILES holds sg13g2_buf_2"
  }
  dict set budget slew [expr {$share * $transition}]

  # Take the weaker drive and the larger wire load of the corners
  foreach cell $buffers {
    set resistance 0
    foreach port [get_lib_pins */$cell/X] {
      set resistance [expr {max($resistance, [get_property $port drive_resistance])}]
    }
    dict set budget resistance $cell $resistance
  }
  set wire_capacitance 0
  set wire_resistance 0
  foreach corner [sta::corners] {
    set wire_capacitance [expr {max($wire_capacitance, [est::wire_signal_capacitance $corner] * 1e6)}]
    set wire_resistance [expr {max($wire_resistance, [est::wire_signal_resistance $corner] * 1e-9)}]
  }
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  dict set budget wire_capacitance [expr {$wire_capacitance / $microns}]
  dict set budget wire_resistance [expr {$wire_resistance / $microns}]
  dict set budget leaf_reach [expr {round([dict get $budget leaf_reach] * $microns)}]
  dict set budget reach [expr {round([dict get $budget reach] * $microns)}]
  dict set budget macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend budget macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  puts "Scan: budget plan, fanout [dict get $budget fanout], slew [format %.3f [dict get $budget slew]] ns,\
    leaf reach [budget_setting SCAN_ENABLE_LEAF_REACH 80] um, reach [budget_setting SCAN_ENABLE_REACH 600] um"
  puts "Scan: wires of [format %.4f [expr {$wire_capacitance * 1e3}]] fF and [format %.2f [expr {$wire_resistance * 1e3}]] ohm a micron"
  foreach cell $buffers {
    puts "Scan: $cell may drive [format %.3f [dict get $budget capacitance $cell]] pF"
  }
}

# Pin loads, the larger of the corners
proc pin_capacitance {iterm} {
  global pin_capacitances
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists pin_capacitances($key)]} {
    set capacitance 0
    foreach port [get_lib_pins -quiet */$key] {
      set capacitance [expr {max($capacitance, [get_property $port capacitance])}]
    }
    if {$capacitance == 0} {
      utl::error FLW 23 "no Liberty gives the capacitance of $key"
    }
    set pin_capacitances($key) $capacitance
  }
  return $pin_capacitances($key)
}

proc group_centre {items} {
  set x [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / double([llength $items]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double([llength $items]))}]
  return [free_location $x $y]
}

# Move a location off the macros. It is pushed left, right, down or up past every macro in the way,
# so that banks stacked closer than a row count as one, and the shortest move inside the core wins.
proc free_location {x y} {
  global budget
  set block [ord::get_db_block]
  set clearance [expr {round(10 * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set best [list $x $y]
  set shortest inf
  foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
    set px $x
    set py $y
    set moved 1
    while {$moved} {
      set moved 0
      foreach macro [dict get $budget macros] {
        lassign $macro x0 y0 x1 y1
        if {$px <= $x0 - $clearance || $px >= $x1 + $clearance || $py <= $y0 - $clearance || $py >= $y1 + $clearance} continue
        if {$dx < 0} {
          set px [expr {$x0 - $clearance}]
        } elseif {$dx > 0} {
          set px [expr {$x1 + $clearance}]
        } elseif {$dy < 0} {
          set py [expr {$y0 - $clearance}]
        } else {
          set py [expr {$y1 + $clearance}]
        }
        set moved 1
      }
    }
    if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} continue
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $shortest} {
      set shortest $distance
      set best [list $px $py]
    }
  }
  return $best
}

# Estimate a driver's load as its pins and a Steiner tree of 1 + 0.15 (n - 3) times the pins' box,
# with a repeater at the reach in place of every farther item
proc group_load {items x y} {
  global budget
  set reach [dict get $budget reach]
  set capacitance 0
  set far 0
  set xs [list $x]
  set ys [list $y]
  foreach item $items {
    lassign $item ix iy iterm
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance > $reach} {
      set ix [expr {round($x + ($ix - $x) * double($reach) / $distance)}]
      set iy [expr {round($y + ($iy - $y) * double($reach) / $distance)}]
      set distance $reach
    }
    lappend xs $ix
    lappend ys $iy
    set far [expr {max($far, $distance)}]
    set capacitance [expr {$capacitance + [pin_capacitance $iterm]}]
  }
  set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wire [expr {$box * (1 + 0.15 * max(0, [llength $xs] - 3))}]
  set capacitance [expr {$capacitance + $wire * [dict get $budget wire_capacitance]}]
  return [list $capacitance $far]
}

# Smallest buffer within the budgets
proc budget_buffer {capacitance far} {
  global budget
  set wire_delay [expr {0.5 * [dict get $budget wire_resistance] * [dict get $budget wire_capacitance] * $far * $far}]
  foreach cell [dict get $budget buffers] {
    set slew [expr {[dict get $budget resistance $cell] * $capacitance + $wire_delay}]
    if {$capacitance <= [dict get $budget capacitance $cell] && $slew <= [dict get $budget slew]} {
      return $cell
    }
  }
  return ""
}

# Halve the longer side of the box until each group fits the budgets, with every group but the last
# of a split filled to the fanout
proc budget_groups {items reach} {
  global budget
  set count [llength $items]
  set fits [expr {$count == 1}]
  if {!$fits} {
    lassign [group_centre $items] x y
    set far 0
    foreach item $items {
      set far [expr {max($far, abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y))}]
    }
    set fits [expr {$count <= [dict get $budget fanout] && $far <= $reach && [budget_buffer {*}[group_load $items $x $y]] ne ""}]
  }
  if {$fits} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set fanout [dict get $budget fanout]
  set half [expr {$count > $fanout ? $fanout * (($count + $fanout - 1) / $fanout / 2) : $count / 2}]
  return [concat [budget_groups [lrange $sorted 0 [expr {$half - 1}]] $reach] [budget_groups [lrange $sorted $half end] $reach]]
}

# Planned cell
proc budget_cell {cell name x y} {
  global plan_cells
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend plan_cells $inst
  return $inst
}

# Connect a load to a driver's net, through repeaters a reach apart where it lies farther. Repeaters
# are the largest buffer, because they carry scan_en across the core.
proc budget_connect {net x y item prefix} {
  global budget repeaters
  lassign $item ix iy iterm
  set distance [expr {abs($ix - $x) + abs($iy - $y)}]
  set hops [expr {int(ceil($distance / double([dict get $budget reach])))}]
  set count 0
  for {set hop 1} {$hop < $hops} {incr hop} {
    lassign [free_location [expr {round($x + ($ix - $x) * $hop / double($hops))}] \
      [expr {round($y + ($iy - $y) * $hop / double($hops))}]] rx ry
    set repeater [budget_cell [lindex [dict get $budget buffers] end] ${prefix}_repeater_$repeaters $rx $ry]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create [ord::get_db_block] ${prefix}_repeated_$repeaters]
    [$repeater findITerm X] connect $net
    incr repeaters
    incr count
  }
  $iterm disconnect
  $iterm connect $net
  return $count
}

# Budget tree up to one root buffer
proc build_budget_tree {items prefix} {
  global budget repeaters
  set repeaters 0
  set level 0
  set count 0
  while {1} {
    set groups [budget_groups $items [expr {$level == 0 ? [dict get $budget leaf_reach] : inf}]]
    set next {}
    set index 0
    set sizes {}
    foreach group $groups {
      lassign [group_centre $group] x y
      set cell [budget_buffer {*}[group_load $group $x $y]]
      if {$cell eq ""} {
        utl::error FLW 24 "no buffer drives the $prefix group $level $index within the budgets"
      }
      dict incr sizes $cell
      set buffer [budget_cell $cell ${prefix}_buffer_${level}_$index $x $y]
      set net [odb::dbNet_create [ord::get_db_block] ${prefix}_${level}_$index]
      [$buffer findITerm X] connect $net
      foreach item $group {
        incr count [budget_connect $net $x $y $item $prefix]
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr count
    }
    puts "Scan: $prefix level $level has $index buffers ([join [lmap {cell number} $sizes {list $number $cell}] {, }])"
    set items $next
    incr level
    if {[llength $items] == 1} break
  }
  puts "Scan: $prefix tree has $count cells, $repeaters of them repeaters"
  return [list [lindex $items 0] $count]
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
}

# Put a chain of delay cells between a port and its loads, next to the port
proc delay_port {port count} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  lassign [free_location $x $y] x y
  set net $port_net
  for {set index 0} {$index < $count} {incr index} {
    set cell [budget_cell sg13g2_dlygate4sd3_1 ${port}_tester_delay_$index $x $y]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${port}_delayed_$index]
    [$cell findITerm X] connect $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Choose the plan. Unset, the released tree is built. SCAN_ENABLE_PLAN=budget builds one held to
# shares of the slow Liberty's limits and to a wire length from every driver to its loads.
set plan [expr {[info exists ::env(SCAN_ENABLE_PLAN)] ? $::env(SCAN_ENABLE_PLAN) : ""}]
if {$plan ni {"" budget}} {
  utl::error FLW 21 "SCAN_ENABLE_PLAN is $plan, not budget or empty"
}
if {$plan eq "budget"} {
  load_budgets
}

# Take out the buffers and inverter pairs that placement's repair strung on scan_en, about 1,500 in
# 28 levels, and keep every load they drove with its polarity
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set loads(0) {}
set loads(1) {}
set removed {}
set frontier [list [list $enable_net 0]]
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net polarity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend next [list [output_net $inst] [expr {[string match *inv* $master] ? 1 - $polarity : $polarity}]]
        lappend removed $inst
      } else {
        lassign [$inst getLocation] x y
        lappend loads($polarity) [list $x $y $iterm]
      }
    }
  }
  set frontier $next
}
set dead_nets [lmap inst $removed {output_net $inst}]
foreach inst $removed {
  odb::dbInst_destroy $inst
}
puts "Scan: took [llength $removed] buffers and inverters off scan_en, [llength $loads(0)] loads and [llength $loads(1)] inverted loads"

if {$plan eq "budget"} {
  set ::plan_cells {}
  set enable_buffers 0

  # Inverted loads
  set fast_items {}
  if {[llength $loads(1)] > 0} {
    lassign [build_budget_tree $loads(1) scan_enable_inverted] root count
    incr enable_buffers $count
    lassign [group_centre $loads(1)] x y
    set inverter [budget_cell sg13g2_inv_2 scan_enable_inverter $x $y]
    set inverted_net [odb::dbNet_create $block scan_enable_inverted]
    [$inverter findITerm Y] connect $inverted_net
    incr enable_buffers [budget_connect $inverted_net $x $y $root scan_enable_inverted]
    lappend fast_items [list $x $y [$inverter findITerm A]]
  }

  # Give the loads other than scan flip-flops (clock gates, and the gates ahead of the SRAM enables)
  # a short tree of their own, because their paths go on beyond scan_en. Timed as shift mode times it
  # (SCAN_ENABLE_TIMING=pins), scan_en has 40 ns, and all its loads share one tree.
  set shared [expr {[budget_setting SCAN_ENABLE_TIMING ""] eq "pins"}]
  set flop_items {}
  foreach item $loads(0) {
    if {$shared || [string match sg13g2_sdf* [[[[lindex $item 2] getInst] getMaster] getName]]} {
      lappend flop_items $item
    } else {
      lappend fast_items $item
    }
  }
  set top_items {}
  foreach {items prefix} [list $fast_items scan_enable_logic $flop_items scan_enable] {
    if {[llength $items] == 0} continue
    lassign [build_budget_tree $items $prefix] root count
    incr enable_buffers $count
    lappend top_items $root
  }

  # Buffer the port at its pin, and reach the roots from there through repeaters. The port then
  # drives one short wire, and the port step after the clock tree adds no buffer.
  set port_box [[$block findBTerm scan_en] getBBox]
  set core [$block getCoreArea]
  set port_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set port_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  lassign [free_location $port_x $port_y] port_x port_y
  set port_buffer [budget_cell [lindex [dict get $::budget buffers] end] scan_enable_port_buffer $port_x $port_y]
  [$port_buffer findITerm A] connect $enable_net
  set top_net [odb::dbNet_create $block scan_enable_top]
  [$port_buffer findITerm X] connect $top_net
  incr enable_buffers
  foreach item $top_items {
    incr enable_buffers [budget_connect $top_net $port_x $port_y $item scan_enable_top]
  }

  # Delay scan_en and the raw resets at their ports where they are timed from the tester's clock edge
  # (SCAN_ENABLE_TIMING=pins). Without the cells, the engineering model missed that hold by up to 0.89 ns
  # (slow) and 0.47 ns (fast), and removal by 0.61 and 0.28 ns; three cells add about 1.7 and 0.8 ns.
  if {[budget_setting SCAN_ENABLE_TIMING ""] eq "pins"} {
    set delay_cells [budget_setting TESTER_DELAY_CELLS 3]
    foreach port {scan_en rst_n ring_rst_n} {
      delay_port $port $delay_cells
    }
    puts "Scan: $delay_cells delay cells behind each of scan_en, rst_n and ring_rst_n"
  }

  # Keep the tree from later repairs. Global routing's repair_design splits nets of 7 and 8 loads that
  # break no limit, so SCAN_ENABLE_KEEP_NETS=1 keeps the tree's nets too, and the plan alone must meet
  # the limits.
  foreach inst $::plan_cells {
    $inst setDoNotTouch 1
  }
  if {[budget_setting SCAN_ENABLE_KEEP_NETS 0]} {
    $enable_net setDoNotTouch 1
    foreach inst $::plan_cells {
      [output_net $inst] setDoNotTouch 1
    }
  }
} else {
  # Build scan_en as a planned tree, and drive the few loads that read it inverted from one inverter
  # with a tree of its own. The new cells are kept from later repairs.
  set enable_buffers [build_tree $loads(0) $enable_net scan_enable]
  if {[llength $loads(1)] > 0} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] scan_enable_inverter]
    lassign [lindex $loads(1) 0] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $enable_net
    set inverted_net [odb::dbNet_create $block scan_enable_inverted]
    [$inverter findITerm Y] connect $inverted_net
    $inverter setDoNotTouch 1
    incr enable_buffers [build_tree $loads(1) $inverted_net scan_enable_inverted]
  }
}
foreach net $dead_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect
puts "Scan: scan_en drives [expr {[llength $loads(0)] + [llength $loads(1)]}] loads through $enable_buffers buffers"
