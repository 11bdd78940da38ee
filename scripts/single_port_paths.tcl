# Timing of the single-port banks' paths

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

# Report the worst path into each group of endpoints, setup at the slow corner and hold at the fast one.
# Each group gives the instance pattern and the input pins that count as its endpoints.
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set groups {
  read_multiplexer {^u_lane_[sl][0-3]\.pixel_pair} {D}
  read_select {^u_lane_[sl][0-3]\.u_bank\.read_odd} {D}
  write_data {^u_lane_[sl][0-3]\.u_bank\.u_sram_(even|odd)$} {A_DIN*}
  bank_address {^u_lane_[sl][0-3]\.u_bank\.u_sram_(even|odd)$} {A_ADDR*}
  bank_enables {^u_lane_[sl][0-3]\.u_bank\.u_sram_(even|odd)$} {A_MEN A_WEN A_REN}
  lane_compare {^u_lane_[sl][0-3]\.test_fail} {D}
  sequencer {^u_memory_test\.} {D}
}
foreach {group pattern names} $groups {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
      set name [$mterm getName]
      set wanted 0
      foreach glob $names {
        if {[string match $glob $name]} { set wanted 1 }
      }
      if {$wanted && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/$name]
      }
    }
  }
  if {[llength $pins] == 0} {
    puts "Group $group: no endpoints found"
    exit 1
  }
  puts "Group $group ([llength $pins] endpoints), $corner corner, $delay paths"
  report_checks -path_delay $delay -to $pins -format full_clock_expanded -digits 3
}
