# Repair of the routed top

# Repair what the extracted wires show and route the changed nets again.
# Keep 12 ps of hold in hand: the top's input ports close hold on the
# routed wires alone, and the sign-off timer reads a few ps less.
repair_routed_timing -setup_margin $::setup_target -hold_margin 12 \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
