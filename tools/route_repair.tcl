# Hold repair on the routed layout

# Estimates before routing read the long wire from scan_in[7] about 0.3 ns slower than extraction, so
# its hold miss shows only once routed. The margin covers the fast corner's 0.88 capacitance scale,
# which this one extraction does not apply.
source [file join $::env(PROJECT_DIR) flow final_rc.tcl]
set_propagated_clock [all_clocks]
repair_routed_timing -rounds 3 -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_layers \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
