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

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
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
foreach net $dead_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect
puts "Scan: scan_en drives [expr {[llength $loads(0)] + [llength $loads(1)]}] loads through $enable_buffers buffers"
