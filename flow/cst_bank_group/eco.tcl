# Bank group timing repair

repair_timing -setup -setup_margin 0 -skip_pin_swap

# Repair hold once the tree gives real clock arrivals. Keep 10 ps in hand,
# because flat timing reads hold inside a partition a few picoseconds worse
# than the partition alone.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  repair_timing -hold -hold_margin 10
}
