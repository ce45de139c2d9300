# Hold repair of the top on nominal wires, ahead of the second pass under the coupling estimate

# Pad only the ends that miss the routed repair's margin
repair_timing -hold -hold_margin $::routed_hold_margin -setup_margin $::setup_target -hold_missed_only
