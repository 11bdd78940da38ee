# Placed design check

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Make every constraint query that matches nothing a failure
foreach query {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename $query unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [unchecked_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      fail "QUERY $args matches nothing"
    }
    return $found
  }]
}
puts "Checking the constraints in $::env(FLOW_SDC)"
read_sdc $::env(FLOW_SDC)
foreach query {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename unchecked_$query $query
}

# Look for endpoints that no constraint reaches
puts "Checking for unconstrained endpoints"
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints}
if {[regexp {unconstrained endpoint} $setup_report]} {
  fail "unconstrained endpoints:\n$setup_report"
}

# Hold every macro to a legal, fixed place inside the core
puts "Checking the macros"
set core [$block getCoreArea]
set grid [ord::microns_to_dbu 0.005]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid at ($x, $y)"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Find supply pins off the grid and grid shapes that are not joined
puts "Checking the supply connections"
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      if {[incr loose] <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$loose > 10} {
  fail "[expr {$loose - 10}] more supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply net $net: $message"
  }
}

if {$failures} {
  puts "Placement check: FAIL ($failures faults)"
  exit 1
}
puts "Placement check: PASS"
