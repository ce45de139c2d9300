# Repair of the routed top

# Repair what the extracted wires show and route the changed nets again,
# with the top's setup target and hold margin, padding hold only at the
# ends that miss the margin. No cell is sized down: on nominal wires the
# strips' FIFO reads have slack to give, which the coupling estimate needs
# (release 1.4 lost it on the read pointers' decode gates).
repair_routed_timing -setup_margin $::setup_target -hold_margin $::routed_hold_margin \
  -repair_args [list -skip_size_down] -hold_args [list -hold_missed_only -skip_size_down] \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
