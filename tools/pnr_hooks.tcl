# Place-and-route hooks

# Extract routed parasitics for timing and the SPEF files
# laypnr's extract_parasitics stops at the first short unless
# -allow_connection_faults is given; with it, a layout that still has router
# violations gets parasitics and views, and the violations stay counted in
# route/violations.txt. set_extraction_rules_file is laypnr's own command
# that makes later estimates use the same rules.
proc extract_routed_parasitics {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# Repair setup with only the given kinds of change
# laypnr names the kinds in -sequence as size, vt_swap and buffer, and
# rebuilds cones of logic in setup repair unless -skip_remap is given.
proc repair_setup_by {margin kinds} {
  repair_timing -setup -setup_margin $margin -sequence $kinds \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_remap
}

