# Top timing repair

repair_timing -setup -setup_margin 0 -skip_pin_swap

# Repair hold once the trees give real clock arrivals, keeping 10 ps in
# hand for the partitions' views, which are read without their parasitics
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  repair_timing -hold -hold_margin 10
}
