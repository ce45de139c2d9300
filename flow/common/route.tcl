# Detailed route stage

source [file join [file dirname [file normalize [info script]]] init.tcl]
source $flow_dir/common/util.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl

read_db $results/5_1_grt.odb
set clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail along the guides; the router cures antenna violations at
# its end, and the check below counts what is left
detailed_route -output_drc $results/5_2_route.drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $results/5_2_route.antenna.rpt]

# Check the route, and save it before extraction, which drops the
# router's patches
check_constraints_matched
check_macros_legal $macro_orientations
check_supplies_connected 1
if {$violations > 0} {
  flow_fail "$violations routing violations, listed in $results/5_2_route.drc.rpt"
}
if {$antennas > 0} {
  flow_fail "$antennas antenna violations, listed in $results/5_2_route.antenna.rpt"
}
write_db $results/5_2_route.odb.new

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set figures [concat [design_figures] [write_timing_report 5_2_route] [list route_violations $violations antenna_violations $antennas]]
write_figures 5_2_route $figures
report_wire_length -summary -detailed_route
finish_checks 5_2_route

file rename -force $results/5_2_route.odb.new $results/5_2_route.odb
