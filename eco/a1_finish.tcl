# Metal revision A1: the revised database

set out $::env(A1_OUT)
foreach lef $::env(A1_LEFS) {
  read_lef $lef
}
read_def $out/a1_spliced.def
set block [ord::get_db_block]

# Keep the unused spares from repair, as in the flight database
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_} [$inst getName]]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^spare_\d+_(low|high)$} [$net getName]]} {
      set free 0
    }
  }
  if {$free} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "ECO: $kept spares kept dont_touch"

# Check the antennas of the new wires
check_antennas -report_file $out/a1_antenna.rpt
write_db $out/6_1_fill.odb
