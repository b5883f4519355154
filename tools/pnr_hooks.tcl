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
