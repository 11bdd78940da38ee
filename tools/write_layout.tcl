# Layout export

# Write a layout database as DEF and as a netlist
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
if {[info exists ::env(LAYOUT_NETLIST)]} {
  write_verilog $::env(LAYOUT_NETLIST)
}
