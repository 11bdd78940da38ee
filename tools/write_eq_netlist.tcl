# Netlist for the equivalence check

# Drop the scan outputs, which the RTL ties low, and write the rest
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(LAYOUT_NETLIST)
