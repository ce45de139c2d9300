# Repair of a routed level

# Repair what the extracted wires show and route the changed nets again
repair_routed_timing -hold_margin 5 \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
