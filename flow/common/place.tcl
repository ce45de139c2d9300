# Placement stage

source [file join [file dirname [file normalize [info script]]] init.tcl]
source $flow_dir/common/util.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl

read_db $results/2_floorplan.odb
read_flow_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place for timing
global_placement -timing_driven -routability_driven -density $place_density

# Lay the spare groups, stitch the chains, buffer the ports, repair and legalize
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
