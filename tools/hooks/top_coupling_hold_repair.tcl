# Hold repair of the top's own paths under the coupling estimate

# Pad only the ends that miss the margin, with each input's credit in its delay
repair_timing -hold -hold_margin $::coupling_own_hold_margin -setup_margin $::coupling_own_setup_margin -hold_missed_only
