# Hold repair under the coupling estimate

# Pad only the ends that miss the margin. By default the repair also keeps
# slack in hand at ends that meet it narrowly, which strung about four delay
# cells on each of 252 ends of the partition in layout run 100.
repair_timing -hold -hold_margin $::coupling_hold_margin -setup_margin $::coupling_setup_margin -hold_missed_only
