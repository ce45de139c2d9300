# Clock tree stage

source [file join [file dirname [file normalize [info script]]] init.tcl]
source $flow_dir/common/util.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl

read_db $results/3_place.odb
read_flow_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/$level/clock.tcl
source $flow_dir/common/scan_reorder.tcl
detailed_placement

# Count port budgets from the built tree, then repair and legalize
set clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $flow_dir/$level/eco.tcl
detailed_placement
check_placement -verbose

# Check and report
estimate_parasitics -placement
check_constraints_matched
check_endpoints_constrained $results/4_cts.unconstrained.rpt
check_macros_legal $macro_orientations
check_supplies_connected 1
report_clock_skew > $results/4_cts.skew.rpt
set figures [concat [design_figures] [write_timing_report 4_cts]]
write_figures 4_cts $figures
finish_checks 4_cts

write_db $results/4_cts.odb
write_def $results/4_cts.def
