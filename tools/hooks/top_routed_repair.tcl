# Repair of the routed top

# Repair what the extracted wires show and route the changed nets again,
# with the top's setup target and hold margin, padding hold only at the
# ends that miss the margin
repair_routed_timing -setup_margin $::setup_target -hold_margin $::routed_hold_margin \
  -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
