# ECO stage: hold repair in shift mode

# Read the stage's database at the fast corner with the stages' own shift-mode constraints, which time
# the scan inputs from the clock pins at 25 MHz and hold scan_en high
set out $::env(ECO_OUT)
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $out/6_1_fill.odb
set ::clock_tree_built 1
read_sdc eco/hold_shift.sdc
read_spef $out/eco_fast.spef
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/fastroute.tcl
source eco/edit.tcl

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set ::start_place([$inst getName]) [$inst getLocation]
}
puts "ECO: shift mode before hold repair"
report_checks -path_delay min -group_path_count 3 -format end -digits 3

# Pad the ends under the margin with delay cells, moving no other cell. The fill goes first, since
# the repair finds no free site otherwise.
global_route -start_incremental
remove_fillers
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves
foreach inst [$block getInsts] {
  if {![info exists ::start_place([$inst getName])] && [[$inst getMaster] getName] ni $::fill_masters} {
    lappend ::eco_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        touch [$iterm getNet]
      }
    }
  }
}
puts "ECO: hold repair added [llength $::eco_cells] cells, [dict size $::eco_nets] nets touched"

# Legalize and route them, then fill the rows again
place_new_cells
count_moved
reroute $out/eco_hold_route_drc.rpt
extract_corners $out {fast}
puts "ECO: shift mode after hold repair"
report_checks -path_delay min -group_path_count 3 -format end -digits 3
write_db $out/6_1_fill.odb
