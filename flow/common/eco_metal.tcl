# Metal-only ECO stage

source [file join [file dirname [file normalize [info script]]] init.tcl]
source $flow_dir/common/util.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl

read_db $::env(FLOW_ECO_BASE)
set clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note every cell's master and place, and every net's wire, before the edit
array set base_cells {}
foreach inst [$block getInsts] {
  set base_cells([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [$wire getLength]
}
array set base_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set base_wires([$net getName]) [wire_length $net]
  }
}

# Fix every cell, fill included, so that the router moves none of them
array set base_status {}
foreach inst [$block getInsts] {
  set base_status([$inst getName]) [$inst getPlacementStatus]
  $inst setPlacementStatus FIRM
}

# Edit the netlist with the spare cells, then route what changed
source $::env(FLOW_HOOKS)/eco_open.tcl
source $flow_dir/common/eco_edit.tcl
source $::env(FLOW_ECO_PATCH)
source $::env(FLOW_HOOKS)/eco_route.tcl
global_connect
foreach inst [$block getInsts] {
  if {[info exists base_status([$inst getName])]} {
    $inst setPlacementStatus $base_status([$inst getName])
  }
}

# Check that no cell was added, removed, resized, moved or turned
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists base_cells($name)]} {
    puts "Check failed: $name was added"
    incr changed
  } elseif {$base_cells($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "Check failed: $name changed from $base_cells($name)"
    incr changed
  }
  unset -nocomplain base_cells($name)
}
foreach name [array names base_cells] {
  puts "Check failed: $name was removed"
  incr changed
}
if {$changed > 0} {
  flow_fail "$changed cells differ from the base layout"
}

# Check the routed layout
extract_parasitics -for_timing -ext_model_file $rules
detailed_route -check_only -output_drc $results/6_final.drc.rpt
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $results/6_final.antenna.rpt]
check_placement -verbose
check_rows_filled
check_constraints_matched
check_macros_legal $macro_orientations
check_supplies_connected 1
if {$violations > 0} {
  flow_fail "$violations routing violations, listed in $results/6_final.drc.rpt"
}
if {$antennas > 0} {
  flow_fail "$antennas antenna violations, listed in $results/6_final.antenna.rpt"
}

# Count the spares used, the nets rerouted and the wire added
set report [open $results/eco.rpt w]
array set used_kinds {}
foreach inst $eco_used {
  set master [[$inst getMaster] getName]
  if {![info exists used_kinds($master)]} {
    set used_kinds($master) 0
  }
  incr used_kinds($master)
}
puts $report "Spare cells used: [llength $eco_used]"
foreach master [lsort [array names used_kinds]] {
  puts $report [format "  %-24s %3d" $master $used_kinds($master)]
}
puts $report "Pins moved from one net to another: [llength $eco_rewired]"
foreach item $eco_rewired {
  lassign $item inst pin old new
  puts $report "  [$inst getName]/$pin: [$old getName] -> [$new getName]"
}
set rerouted 0
set new_nets 0
set added 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set length [wire_length $net]
  if {![info exists base_wires($name)]} {
    incr new_nets
    incr added $length
  } elseif {$length != $base_wires($name)} {
    incr rerouted
    incr added [expr {$length - $base_wires($name)}]
  }
}
puts $report [format "Nets: %d new, %d existing rerouted; wire length added %.1f um" $new_nets $rerouted [expr {$added / double($dbu)}]]

# Time the new paths at each corner, the scan controls held low
set_case_analysis 0 [get_ports -quiet {scan_en test_mode}]
puts $report "\nNew paths: worst setup and hold slack through each new net (ps)"
puts $report [format "%-28s %10s %10s %10s %10s" net "setup SS" "hold SS" "setup FF" "hold FF"]
set eco_nets {}
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]]} {
    lappend eco_nets [$net getName]
  }
}
set worst_setup 1e9
set worst_hold 1e9
foreach name [lsort $eco_nets] {
  set row {}
  foreach corner_name $corners {
    foreach delay {max min} {
      set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner_name]
      if {[llength $paths] == 0} {
        lappend row unconstrained
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      lappend row [format %.1f $slack]
      if {$delay eq "max"} {
        set worst_setup [expr {min($worst_setup, $slack)}]
      } else {
        set worst_hold [expr {min($worst_hold, $slack)}]
      }
    }
  }
  puts $report [format "%-28s %10s %10s %10s %10s" $name {*}$row]
}
unset_case_analysis [get_ports -quiet {scan_en test_mode}]
close $report
puts [format "ECO: %d spare cells, %d pins moved, %d new nets, %d nets rerouted, %.1f um of wire added, new paths' setup slack %.1f ps and hold slack %.1f ps" \
  [llength $eco_used] [llength $eco_rewired] $new_nets $rerouted [expr {$added / double($dbu)}] $worst_setup $worst_hold]

# Save the layout, netlist, constraints and parasitics
write_db $results/6_final.odb.new
write_def $results/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/$design.v
write_sdc $results/$design.sdc
extract_parasitics -ext_model_file $rules
write_spef $results/$design.spef
extract_parasitics -for_timing -ext_model_file $rules
check_endpoints_constrained $results/6_final.unconstrained.rpt
set figures [concat [design_figures] [write_timing_report 6_final] \
  [list route_violations $violations antenna_violations $antennas eco_spares [llength $eco_used] eco_nets_rerouted $rerouted]]
write_figures 6_final $figures
report_wire_length -summary -detailed_route
finish_checks 6_final

file rename -force $results/6_final.odb.new $results/6_final.odb
