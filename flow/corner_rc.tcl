# Wire estimates by corner

# Scale the platform's wire capacitance as sign-off scales its extraction (1.12 at the slow corner with
# maximum RC, 0.88 at the fast one with minimum RC), and give the vias sign-off's resistance, so that
# repair sees the fast corner's short hold paths as sign-off will
set corner_capacitance {slow 1.12 fast 0.88}
set via_resistance {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022}

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

set scaled 0
foreach {corner scale} $corner_capacitance {
  foreach line $rc_lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      incr scaled
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      incr scaled
    }
  }
  dict for {via resistance} $via_resistance {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
}
if {$scaled != 14} {
  error "corner_rc: expected 7 wire settings a corner in the platform's setRC.tcl, found [expr {$scaled / 2}]"
}
