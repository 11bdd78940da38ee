# Scan flip-flops

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]

# Rebuild every plain flip-flop as the scan flip-flop under its own name and nets
set plain_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}} {
    lappend plain_flops $inst
  }
}
foreach inst $plain_flops {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
}

# Enable every scan flip-flop from scan_en
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_sdfrbp_1 sg13g2_sdfbbp_1}} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
  }
}
puts "Scan: [llength $plain_flops] flip-flops rebuilt as [$scan_master getName], $scan_flops scan flip-flops in all"
