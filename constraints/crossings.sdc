# Clock domain crossings and asynchronous inputs

# Capture registers of the qualified buses, which are sampled only after their request has passed a
# synchronizer, and the synchronizer first stages
set config_capture [get_pins {u_regs.config_set*/D}]
set mask_capture [get_pins {u_regs.mask_write$*/D u_regs.mask_row*/D u_regs.mask_write_data*/D}]
set status_capture [get_pins {u_regs.copy_*/D u_regs.mask_busy$*/D u_regs.mask_complete$*/D}]
set mask_read_capture [get_pins {u_regs.mask_data_high*/D u_regs.mask_data_low*/D}]
set sync_first_stages [get_pins {*.stage1*/D}]

# Bound the configuration and mask access buses from the ring registers into the core
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [concat $config_capture $mask_capture]
# Skip hold on them, because they stay still from the request until the acknowledge falls
set_false_path -hold -from [get_clocks ring_clk] -to [concat $config_capture $mask_capture]

# Bound the status snapshot and the mask read data from the core into the ring registers
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [concat $status_capture $mask_read_capture]
# Skip hold on them, because they stay still from the request until the acknowledge falls
set_false_path -hold -from [get_clocks clk] -to [concat $status_capture $mask_read_capture]

if {[info exists reset_budget]} {
  # Bound the synchronizer first stages from the other clock's registers, since this mode times the raw
  # resets from the clock pins
  set_max_delay 8.0 -ignore_clock_latency -from [all_registers] -to $sync_first_stages
} else {
  # Bound the synchronizer first stages, whose inputs come from the other clock or from a reset port
  set_max_delay 8.0 -ignore_clock_latency -to $sync_first_stages
}
# Skip hold into the first stages, which resolve a changing input by design
set_false_path -hold -to $sync_first_stages

# Time the raw resets where a mode sets reset_budget, because the tester then drives them against the
# clock pins and test_mode passes them to the registers
if {[info exists reset_budget]} {
  set_input_delay -clock clk -max $reset_budget [get_ports rst_n]
  set_input_delay -clock clk -min 0.0 [get_ports rst_n]
  set_input_delay -clock ring_clk -max $reset_budget [get_ports ring_rst_n]
  set_input_delay -clock ring_clk -min 0.0 [get_ports ring_rst_n]
} else {
  # Launch the raw resets at their own clock's edge, so that the bound below applies to them
  set_input_delay -clock clk 0.0 [get_ports rst_n]
  set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]

  # Bound the raw resets, which reset synchronizers sample and which reach the registers directly in test mode
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  if {![info exists reset_hold_from_pins]} {
    # Skip hold from the raw resets, which change at any time in functional mode
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
  }
}
