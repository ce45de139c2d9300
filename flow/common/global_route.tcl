# Global route stage

source [file join [file dirname [file normalize [info script]]] init.tcl]
source $flow_dir/common/util.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl

read_db $results/4_cts.odb
set clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Judge a routed copy first, for the tightest places and their demand
source $::env(FLOW_HOOKS)/routability.tcl

# Route on the gcell grid and keep the report of crowded places, which the
# stage check reads; an overflow there stops the flow before detailed routing
file delete $results/5_1_grt.congestion.rpt
global_route -allow_congestion -congestion_report_file $results/5_1_grt.congestion.rpt

# Repair on the routed estimates, then legalize and route the changes
estimate_parasitics -global_routing
global_route -start_incremental
source $flow_dir/$level/eco.tcl
detailed_placement
global_route -end_incremental
check_placement -verbose
set congested [congestion_markers $results/5_1_grt.congestion.rpt]

# Check and report
estimate_parasitics -global_routing
check_constraints_matched
check_endpoints_constrained $results/5_1_grt.unconstrained.rpt
check_macros_legal $macro_orientations
check_supplies_connected 1
if {$congested > 0} {
  flow_fail "$congested gcells overflow, listed in $results/5_1_grt.congestion.rpt"
}
set figures [concat [design_figures] [write_timing_report 5_1_grt] [list congested_gcells $congested]]
write_figures 5_1_grt $figures
finish_checks 5_1_grt

report_wire_length -summary -global_route
write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def
