# Hold repair of the top before routing

# Pad only the ends that miss the margin, as the partition's repairs do
repair_timing -hold -hold_margin $::placed_hold_margin -setup_margin $::setup_target -hold_missed_only
