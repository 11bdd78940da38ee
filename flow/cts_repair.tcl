# Repair after the clock tree

# Order the scan chains by clock leaf before hold repair
if {[env_var_equals SCAN_REORDER 1]} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

# Time the port budgets from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Keep a free sink on the clock leaf of each rate trigger's decision register, for the flip-flop that
# the second ECO adds there. Where the tree filled that leaf, move the sink farthest from the leaf's
# buffer to the nearest sibling leaf, one with the same parent, that keeps room after the move.
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# The derivative synthesizes the second ECO's flip-flops with the rest and keeps no sink free
if {![info exists ::env(ECO_SINK_ROOM)] || $::env(ECO_SINK_ROOM)} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^u_trigger_[sl][01]\.fired} [$inst getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    set sinks [leaf_sinks $leaf]
    if {[llength $sinks] < 8} continue
    set driver [leaf_driver $leaf]
    lassign [$driver getLocation] dx dy
    set moved ""
    foreach iterm $sinks {
      if {[$iterm getInst] eq $inst} continue
      if {$moved eq "" || [distance [$iterm getInst] $dx $dy] > [distance [$moved getInst] $dx $dy]} {
        set moved $iterm
      }
    }
    lassign [[$moved getInst] getLocation] mx my
    set parent [[$driver findITerm A] getNet]
    set target ""
    foreach iterm [$parent getITerms] {
      set sibling [$iterm getInst]
      if {![$iterm isInputSignal] || $sibling eq $driver} continue
      if {![regexp {^sg13g2_buf_} [[$sibling getMaster] getName]]} continue
      set output [[$sibling findITerm X] getNet]
      if {$output eq "NULL" || ![string match clknet_leaf_* [$output getName]]} continue
      if {[llength [leaf_sinks $output]] >= 7} continue
      if {$target eq "" || [distance $sibling $mx $my] < [distance [leaf_driver $target] $mx $my]} {
        set target $output
      }
    }
    if {$target eq ""} {
      utl::error FLW 4 "no sibling of [$leaf getName] has room for a sink of [$inst getName]'s leaf"
    }
    $moved disconnect
    $moved connect $target
    puts "Clock: [[$moved getInst] getName] moved from [$leaf getName] to [$target getName], to keep a free sink beside [$inst getName]"
  }
}

# Size the core clock's trunk where a setting asks for it
if {[info exists ::env(CLOCK_TRUNK_SHARE)]} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
}

# Estimate the wires of each corner as sign-off extracts them
source [file join [file dirname [info script]] corner_rc.tcl]

# Repair setup and hold with both corners loaded, then legalize
repair_timing_helper

# Put a buffer back between each input port and its logic, since repair can hang
# logic straight on a port net (rst_n's test bypass multiplexer, for one)
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_sources [$bterm getName]] >= 0} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set first_master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [$first_master getName]]} continue
  puts "Port [$bterm getName]: [llength $loads] loads without a port buffer, adding one"
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer -net_name port_net
}

detailed_placement
check_placement -verbose
