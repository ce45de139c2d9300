# Repair of a routed level

# Repair what the extracted wires show and route the changed nets again
repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::routed_hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
