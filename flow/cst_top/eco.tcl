# Top timing repair

# Price the band's wires as extracted, on the estimates of the placed stages
proc estimate_placed_wires {} {
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
if {!([info exists ::flow_routed] && $::flow_routed)} {
  dict for {layer rc} $bus_layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
  }
  estimate_placed_wires
}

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
  protect_ready_inputs
  remove_fillers
  unset_dont_use [get_lib_cells $hold_cells]
  source $::env(FLOW_HOOKS)/top_routed_repair.tcl
  filler_placement $::fill_masters
  global_connect
  return
}

# Repair setup, taking out no buffer, so that the bus plan's repeaters
# stay. The routed repair aims at the setup target. The setup repair also
# pads the hold misses that it meets, so hold is set aside until the hold
# repair below.
set_false_path -hold -from [all_clocks]
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal
unset_path_exceptions -hold -from [all_clocks]

# The partition's output budgets leave the top 300 ps after some pins, which
# a pair of the repair's smallest inverters spends alone where it splits
# the loads of a partition output. Size such inverters and buffers up.
set sized 0
foreach copy [find_macros $partition] {
  set todo {}
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend todo [$iterm getNet]
    }
  }
  while {[llength $todo] > 0} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![regexp {^(rebuffer|split)} [$inst getName]]} {
        continue
      }
      if {[regexp {^(INV|BUF)x[12]_(ASAP7_75t_.*)$} [[$inst getMaster] getName] -> kind suffix]} {
        replace_cell [get_cells [$inst getName]] ${kind}x4_$suffix
        incr sized
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
}
puts "Repair: $sized small inverters and buffers behind partition outputs sized to x4"

# Sharpen the bus nets that the repair left slow, on the global routes
# where there are any
source $flow_dir/cst_top/bus_families.tcl
mark_bus_families [ord::get_db_block]
mark_bus_wires $bus_min_length
if {[grt::have_routes]} {
  sharpen_bus_edges $bus_edge_target -global_routing
} else {
  sharpen_bus_edges $bus_edge_target -placement
}

# Pad hold with the kit's delay cells, which the thin-cell rule bars
# elsewhere: one of them does the work of several buffers
unset_dont_use [get_lib_cells $hold_cells]

# Repair hold once the trees give real clock arrivals. Keep 10 ps in hand
# while the wires are estimates, and leave the paths the setup target, so
# that a delay cell on a net shared with a long path goes behind the branch
# that needs it.
#
# On global routes, time hold on the kit's wire prices. The band's prices
# also fall on the clock trunks on M4 and M6, and read the gated branches of
# the response FIFO entries up to 45 ps late at FF against 10 ps at the
# partitions' clock pins. Hold repair then padded about 900 FIFO entry paths
# in layout run 120 that kept over 60 ps of hold once routed.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  if {[grt::have_routes]} {
    source $::platform/setRC.tcl
    estimate_placed_wires
  }
  set ::placed_hold_margin 10
  source $::env(FLOW_HOOKS)/top_hold_repair.tcl
  dict for {layer rc} $::bus_layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
  }
  estimate_placed_wires
}
