# Scan enable network report

# Read the layout and the slow corner, unless a flow step has them loaded
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
  if {[info exists ::env(LAYOUT_DEF)]} {
    foreach lef $::env(LEF_FILES) {
      read_lef $lef
    }
    read_def $::env(LAYOUT_DEF)
  } else {
    read_db $::env(LAYOUT_DB)
  }
  if {[info exists ::env(FLOW_SDC)]} {
    read_sdc $::env(FLOW_SDC)
  }
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
}
set block [ord::get_db_block]
set corner [lindex [sta::corners] 0]
if {[info exists ::env(SCAN_NET_CORNER)]} {
  set corner [sta::find_corner $::env(SCAN_NET_CORNER)]
}
set corner_name [$corner name]
set source [$block getName]
foreach name {LAYOUT_DEF LAYOUT_DB} {
  if {$standalone && [info exists ::env($name)]} {
    set source $::env($name)
  }
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

# Name the step that made a cell: the plan's cells carry its prefix, repairs name theirs by kind
proc cell_origin {inst} {
  set name [$inst getName]
  regsub {^.*/} $name {} name
  if {[string match scan_enable* $name]} {
    return plan
  }
  if {[regexp {^([A-Za-z_]*[A-Za-z])} $name -> kind]} {
    return $kind
  }
  return netlist
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Read the worst limit check of each kind on one net, as the timer reports it
proc net_checks {name corner_name} {
  set report [with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -net $name -corner $corner_name -digits 4
  }]
  set checks [dict create]
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
    if {$kind ne "" && [regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value slack]} {
      dict set checks $kind [list $pin $limit $value $slack]
      set kind ""
    }
  }
  return $checks
}

# Walk from the port through every buffer and inverter to the loads
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  error "scan_enable_net: no port scan_en in [$block getName]"
}
set port_net [$port getNet]
set port_box [$port getBBox]
set port_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set frontier [list [list $port_net 0 $port_location scan_en port 0]]
set cells 0
set load_count 0
set inverted_loads 0
set origins [dict create]
set origin_area [dict create]
set load_levels [dict create]
set nets {}
puts "Scan enable: walking the network of scan_en in $source"
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net level driver_location driver driver_origin polarity
    set fanout 0
    set farthest 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr fanout
      set farthest [expr {max($farthest, [distance $driver_location [pin_centre $iterm]])}]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set origin [cell_origin $inst]
        dict incr origins $origin
        dict lappend origin_area $origin [[$inst getMaster] getArea]
        incr cells
        set inverting [expr {[string match *inv* $master] ? 1 - $polarity : $polarity}]
        lappend next [list [output_net $inst] [expr {$level + 1}] [pin_centre $iterm] [$inst getName] $origin $inverting]
      } else {
        incr load_count
        incr inverted_loads $polarity
        dict incr load_levels $level
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]
      set wire_kind routed
    } else {
      set box [$net getTermBBox]
      set length [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
      set wire_kind "half perimeter"
    }
    lappend nets [list [$net getName] $level $driver $driver_origin $fanout $length \
      [expr {$farthest / double([$block getDbUnitsPerMicron])}]]
  }
  set frontier $next
}
if {$load_count == 0} {
  error "scan_enable_net: scan_en reaches no load"
}

# Count the cells by the step that made them
set levels [tcl::mathfunc::max {*}[dict keys $load_levels]]
puts "Scan enable: $load_count loads ($inverted_loads inverted) through $cells cells, deepest load at level $levels"
puts [format "  %-14s %7s %12s" origin cells "area (um2)"]
set repair_cells 0
foreach origin [lsort [dict keys $origins]] {
  set area 0
  foreach value [dict get $origin_area $origin] {
    set area [expr {$area + $value}]
  }
  set area [expr {$area / double([$block getDbUnitsPerMicron]) / [$block getDbUnitsPerMicron]}]
  puts [format "  %-14s %7d %12.1f" $origin [dict get $origins $origin] $area]
  if {$origin ne "plan"} {
    incr repair_cells [dict get $origins $origin]
  }
}
set spread {}
foreach level [lsort -integer [dict keys $load_levels]] {
  lappend spread "$level:[dict get $load_levels $level]"
}
puts "  loads by level: [join $spread { }]"
puts "  cells from repairs: $repair_cells"

# Check every net of the network against its limits at the corner
puts "Scan enable: checking [llength $nets] nets at corner $corner_name"
set worst [dict create slew {0 1 ""} capacitance {0 1 ""} fanout {0 1 ""}]
set over 0
set table {}
foreach entry $nets {
  lassign $entry name level driver origin fanout length farthest
  set checks [net_checks $name $corner_name]
  set row [list $name $level $driver $origin $fanout [format %.1f $length] [format %.1f $farthest]]
  foreach kind {slew capacitance fanout} {
    if {![dict exists $checks $kind]} {
      if {$kind eq "slew" || $origin ne "port"} {
        puts "FAIL: the timer reports no $kind limit on $name"
        incr over
      }
      lappend row - -
      continue
    }
    lassign [dict get $checks $kind] pin limit value slack
    lappend row $value $limit
    if {$slack < 0} {
      puts "FAIL: $kind $value over the limit $limit at $pin ($name)"
      incr over
    }
    if {$limit > 0 && double($value) / $limit > double([lindex [dict get $worst $kind] 0]) / [lindex [dict get $worst $kind] 1]} {
      dict set worst $kind [list $value $limit "$pin ($name)"]
    }
  }
  set setup ""
  foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($setup eq "" || $slack < $setup)} {
      set setup $slack
    }
  }
  lappend row [expr {$setup eq "" ? "-" : [format %.3f $setup]}]
  lappend table $row
}
foreach kind {slew capacitance fanout} {
  lassign [dict get $worst $kind] value limit where
  puts [format "  worst %-11s %8s of %8s (%3.0f%%) at %s" $kind $value $limit [expr {100.0 * $value / $limit}] $where]
}
set longest [lindex [lsort -real -decreasing -index 5 $table] 0]
set farthest [lindex [lsort -real -decreasing -index 6 $table] 0]
puts "  longest wire [lindex $longest 5] um ($wire_kind) on [lindex $longest 0], driven by [lindex $longest 2]"
puts "  farthest load [lindex $farthest 6] um from its driver on [lindex $farthest 0], driven by [lindex $farthest 2]"

# Report the worst setup path from the port, where the constraints time it
set paths [find_timing_paths -through [get_ports scan_en] -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $paths]} {
  set path [lindex $paths 0]
  puts [format "  worst setup slack through scan_en %.3f ns, arrival %.3f ns at %s" [get_property $path slack] \
    [get_property $path arrival] [get_full_name [get_property $path endpoint]]]
} else {
  puts "  no constrained path through scan_en"
}

# Write the nets as a table
if {[info exists ::env(SCAN_NET_TABLE)]} {
  set output [open $::env(SCAN_NET_TABLE) w]
  puts $output [join {net level driver origin loads wire_um farthest_um slew slew_limit capacitance capacitance_limit fanout fanout_limit setup_slack} "\t"]
  foreach row $table {
    puts $output [join $row "\t"]
  }
  close $output
  puts "Scan enable: wrote $::env(SCAN_NET_TABLE)"
}

# Hold the repairs to a count where one is given
set failed $over
if {[info exists ::env(SCAN_NET_MAX_REPAIR)] && $repair_cells > $::env(SCAN_NET_MAX_REPAIR)} {
  puts "FAIL: $repair_cells cells on scan_en come from repairs, more than $::env(SCAN_NET_MAX_REPAIR)"
  incr failed
}
if {$failed} {
  puts "Scan enable: $failed failures"
  if {$standalone} {
    exit 1
  }
} else {
  puts "Scan enable: network within its limits"
}
