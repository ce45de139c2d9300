# Top placement stage

source [file join [file dirname [file dirname [file normalize [info script]]]] common init.tcl]
source $flow_dir/common/util.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl

read_db $results/2_floorplan.odb
read_flow_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Price the band's wires as extracted
dict for {layer rc} $bus_layer_rc {
  set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
}

# Place for timing without buffers, then lay the bus plan's repeaters, so
# that the repair only mends what the plan leaves
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
source $flow_dir/cst_top/buses.tcl
source $::env(FLOW_HOOKS)/bus_repair.tcl

# Lay the spare groups, stitch the chains, then buffer the ports, repair
# what is left and legalize. The groups also cover the band's free rows,
# between the partition copies, where the repair puts buffers of the ports.
set core [[ord::get_db_block] getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [find_macros $partition] {
  set box [$inst getBBox]
  if {[$box yMax] < $centre_y} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set spare_row_box [list [expr {[$core xMin] / double($dbu)}] [expr {$band_low / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {$band_high / double($dbu)}]]
source $flow_dir/common/spare_cells.tcl
source $flow_dir/common/scan_stitch.tcl
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
source $flow_dir/$level/eco.tcl
detailed_placement
improve_placement
check_placement -verbose

# Check and report
estimate_parasitics -placement
check_constraints_matched
check_endpoints_constrained $results/3_place.unconstrained.rpt
check_macros_legal $macro_orientations
check_supplies_connected 1
set figures [concat [design_figures] [write_timing_report 3_place]]
finish_checks 3_place

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

# Route globally after saving, to see where the placement is crowded
file delete $results/3_place.congestion.rpt
global_route -allow_congestion -congestion_report_file $results/3_place.congestion.rpt
lappend figures congested_gcells [congestion_markers $results/3_place.congestion.rpt]
write_figures 3_place $figures
