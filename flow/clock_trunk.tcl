# Clock trunk sizing
# The tree builder can leave four-drive buffers on the upper levels of the core clock, where each
# drives a long trunk wire to hundreds of sinks, and their slow edges then add to every insertion
# delay below them. Give every buffer of the core clock's tree that feeds at least the share
# CLOCK_TRUNK_SHARE of its sinks the master CLOCK_TRUNK_MASTER, in place. With a share of 1, only the
# buffers that every sink sits behind change, so every arrival moves by the same time and the skew
# stays. Repair and legalization follow in the caller.

proc trunk_sinks {net counts_name} {
  upvar 1 $counts_name counts
  set total 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master] && [string match clkbuf_* [$inst getName]]} {
      set output [[$inst findITerm X] getNet]
      set below [trunk_sinks $output counts]
      set counts($inst) $below
      incr total $below
    } elseif {[regexp {^sg13g2_(slgcp|lgcp)} $master]} {
      set output [[$inst findITerm GCLK] getNet]
      incr total [expr {$output eq "NULL" ? 1 : 1 + [trunk_sinks $output counts]}]
    } else {
      incr total
    }
  }
  return $total
}

set trunk_block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_MASTER)]
if {$trunk_master eq "NULL"} {
  utl::error FLW 21 "no master $::env(CLOCK_TRUNK_MASTER) for the clock trunk"
}
set trunk_root [[$trunk_block findBTerm clk] getNet]
array set trunk_counts {}
set trunk_total [trunk_sinks $trunk_root trunk_counts]
set trunk_swapped 0
foreach inst [array names trunk_counts] {
  if {$trunk_counts($inst) < $::env(CLOCK_TRUNK_SHARE) * $trunk_total} continue
  set master [[$inst getMaster] getName]
  if {$master eq $::env(CLOCK_TRUNK_MASTER)} continue
  puts "Clock trunk: [$inst getName] ($master, $trunk_counts($inst) sinks) to $::env(CLOCK_TRUNK_MASTER)"
  $inst swapMaster $trunk_master
  incr trunk_swapped
}
puts "Clock trunk: $trunk_swapped buffers resized of [array size trunk_counts] on clk, $trunk_total sinks"
