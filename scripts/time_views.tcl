# Timing of the hand-off views

foreach library $::env(VIEW_LIB_FILES) {
  read_liberty $library
}
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints on the built tree, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)

# Write the mode's constraints with the helper's reference pins resolved
if {[info exists ::env(VIEW_WRITE_SDC)]} {
  write_sdc -digits 6 $::env(VIEW_WRITE_SDC)
  puts "wrote $::env(VIEW_WRITE_SDC)"
  exit
}
set_propagated_clock [all_clocks]

proc list_ports {out tag} {
  # List each clock port's slew and the arrival at its loads, which holds the driving cell's delay
  foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    set name [get_full_name $port]
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    foreach side {max min} {
      set arrivals [lmap pin $loads { get_property $pin arrival_${side}_rise }]
      puts $out [join [list $tag source [get_full_name $clock] $name $side \
        [get_property $port slew_${side}_rise] [tcl::mathfunc::$side {*}$arrivals]] \t]
    }
  }

  # List every output's load, and its worst arrival and slack by edge
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e12}]
    puts $out [join [list $tag load $name $load] \t]
    foreach side {max min} {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set clock [get_property $end startpoint_clock]
          if {$clock eq ""} continue
          puts $out [join [list $tag arrival $name [get_full_name $clock] $side $edge \
            [expr {[$end data_arrival_time] * 1e9}] [expr {[$end slack] * 1e9}]] \t]
        }
      }
    }
  }
}

# Time the ports as sign-off does, then again without the derates, which the timing models leave to the top level
set out [open $::env(VIEW_PORT_TIMING) w]
list_ports $out derated
unset_timing_derate
list_ports $out plain
close $out
puts "wrote $::env(VIEW_PORT_TIMING)"
