# Final stage

source [file join [file dirname [file normalize [info script]]] init.tcl]
source $flow_dir/common/util.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl

read_db $results/$::env(FLOW_FINAL_FROM).odb
set clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform/rcx_patterns.rules

# Repair the last violations on the routed database
extract_parasitics -for_timing -ext_model_file $rules
set flow_routed 1
source $flow_dir/$level/eco.tcl

# Check the routed and filled layout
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

# Save the layout before extraction, which drops the router's patches
write_db $results/6_final.odb.new
write_def $results/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/$design.v
write_sdc $results/$design.sdc

# Time the extracted wires and write them for the top
extract_parasitics -ext_model_file $rules
write_spef $results/$design.spef
extract_parasitics -for_timing -ext_model_file $rules
check_endpoints_constrained $results/6_final.unconstrained.rpt
set figures [concat [design_figures] [write_timing_report 6_final] \
  [list route_violations $violations antenna_violations $antennas taps [count_masters TAPCELL*] fillers [count_masters FILLER*]]]
write_figures 6_final $figures
report_wire_length -summary -detailed_route
finish_checks 6_final

file rename -force $results/6_final.odb.new $results/6_final.odb
