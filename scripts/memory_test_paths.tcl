# Timing of the memory test's paths

# Load one corner and the finished layout with its extracted wires
set corner $::env(CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Report the worst path into each group of endpoints that the test adds or changes, setup at the slow
# corner and hold at the fast one
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set groups {
  sequencer {^u_memory_test\.}
  write_data {^u_lane_[sl][0-3]\.write_data\\\[}
  lane_compare {^u_lane_[sl][0-3]\.test_fail}
  mask_compare {^u_mask\.test_fail}
  bank_address {^u_lane_[sl][0-3]\.u_bank\.u_sram$}
  test_registers {^u_regs\.(copy_test|test_|mask_row_test)}
}
foreach {group pattern} $groups {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
      set name [$mterm getName]
      if {$group eq "bank_address" && ![string match {[AB]_ADDR*} $name] && ![string match {B_DIN*} $name]} continue
      if {$group ne "bank_address" && $name ni {D}} continue
      lappend pins [get_pins [$inst getName]/$name]
    }
  }
  if {[llength $pins] == 0} {
    puts "Group $group: no endpoints found"
    exit 1
  }
  puts "Group $group ([llength $pins] endpoints), $corner corner, $delay paths"
  report_checks -path_delay $delay -to $pins -format full_clock_expanded -digits 3
}
