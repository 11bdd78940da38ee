# Clock arrivals at every sink

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Read the layout's parasitics, or extract them with the platform's rules where there are none
if {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# Time the tree at nominal delay, because the derates belong to the timing checks
unset_timing_derate

set output [open $::env(ARRIVALS) w]

# List the latest rising arrival at every register and macro clock pin, with the wire load of its net
foreach pin [all_registers -clock_pins] {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set wire [get_property [get_nets -of_objects $pin] wire_capacitance]
  puts $output [join [list sink [get_full_name $pin] $master [join $names ,] [get_property $pin arrival_max_rise] $wire] "\t"]
}

# List the tree above every sink, each driver pin with its latest arrival and the driver above it
set visited [dict create]
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $driver
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    return $port
  }
  return ""
}

foreach pin [all_registers -clock_pins] {
  set driver [clock_driver $pin]
  puts $output [join [list edge [get_full_name $pin] [get_full_name $driver]] "\t"]
  while {$driver ne "" && ![dict exists $visited [get_full_name $driver]]} {
    set name [get_full_name $driver]
    set above ""
    if {![catch {get_cells -of_objects $driver} cell] && $cell ne ""} {
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[llength [get_property $input clocks]] > 0} {
          set above [clock_driver $input]
          break
        }
      }
    }
    if {$above ne "" && [get_full_name $above] eq $name} {
      set above ""
    }
    dict set visited $name 1
    set arrival 0.0
    catch {set arrival [get_property $driver arrival_max_rise]}
    puts $output [join [list node $name [expr {$above eq "" ? "" : [get_full_name $above]}] $arrival] "\t"]
    set driver $above
  }
}

# List the flip-flops that capture each macro's read data straight from its pins
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [get_cells [$inst getName]]
  set read_clock [get_pins -of_objects $macro -filter "name == A_CLK"]
  foreach data_pin [get_pins -of_objects $macro -filter "name =~ A_DOUT*"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $data_pin] -filter "direction == input"] {
      set capture_clock [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "is_register_clock == 1"]
      if {[llength $capture_clock] != 1} continue
      puts $output [join [list capture [get_full_name $read_clock] [get_full_name $capture_clock] \
        [get_property $capture_clock arrival_max_rise]] "\t"]
    }
  }
}
close $output
