# ECO stage start

# Read both corners, the routed database of the stage before and its constraints
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)/6_final.odb
read_sdc $::env(ECO_START)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/fastroute.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::eco_cells {}
set ::eco_nets [dict create]

# Keep where every cell stands, to count the moved ones at the end
foreach inst [$block getInsts] {
  set ::start_place([$inst getName]) [$inst getLocation]
}

# Index the flip-flops by their RTL names, without the escapes and the mapping suffix
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  regexp {^(.+)\$_[A-Z0-9_]+$} $name -> name
  set ::registers($name) $inst
}
puts "ECO: [$block getName] read from $::env(ECO_START), [array size ::registers] flip-flops"

proc register {name} {
  if {![info exists ::registers($name)]} {
    utl::error ECO 1 "no flip-flop $name in the database"
  }
  return $::registers($name)
}

proc output_net {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 2 "flip-flop $name drives no net"
  }
  return $net
}

proc touch {net} {
  dict set ::eco_nets [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# Add a cell at a point, its pins on the given nets; legalization comes at the end
proc add_cell {master name pins point} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error ECO 3 "cannot add $name of $master"
  }
  dict for {pin net} $pins {
    [$cell findITerm $pin] connect $net
    touch $net
  }
  $cell setLocation {*}$point
  $cell setPlacementStatus PLACED
  lappend ::eco_cells $cell
  return $cell
}

# Open the routing session before the edits
global_route -start_incremental
