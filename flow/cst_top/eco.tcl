# Top timing repair

# Keep the buffer at each port, which sign-off asks for. Setup repair took
# out the one on hresetn, whose only load is the first synchronizer stage.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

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

# Repair hold once the trees give real clock arrivals. Keep 10 ps in hand
# while the wires are estimates; the routed repair keeps 5.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  repair_timing -hold -hold_margin 10
}
