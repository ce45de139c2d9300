# Bank group timing repair

# On the routed database, repair what the extracted wires show, route the
# changed nets again and fill the rows anew around the changed cells
if {[info exists ::flow_routed] && $::flow_routed} {
  remove_fillers
  source $::env(FLOW_HOOKS)/routed_repair.tcl
  filler_placement $::fill_masters
  global_connect
  return
}

repair_timing -setup -setup_margin 0 -skip_pin_swap

# Repair hold once the tree gives real clock arrivals. Keep 6 ps in hand,
# because flat timing reads hold inside a partition 4 to 6 ps worse than
# the partition alone. A wider margin pays for itself poorly: at 10 ps it
# padded 1,243 scan inputs that meet hold at FF by 5 to 10 ps.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  repair_timing -hold -hold_margin 6
}
