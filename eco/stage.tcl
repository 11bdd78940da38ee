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

source eco/edit.tcl
set block [ord::get_db_block]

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

# Open the routing session before the edits
global_route -start_incremental
