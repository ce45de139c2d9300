# Floorplan stage

source [file join [file dirname [file normalize [info script]]] init.tcl]
source $flow_dir/common/util.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_flow_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

source $flow_dir/$level/floorplan.tcl
source $flow_dir/common/scan_swap.tcl

# Check the floorplan
check_constraints_matched
check_macros_legal $macro_orientations
check_supplies_connected 0
write_figures 2_floorplan [design_figures]
finish_checks 2_floorplan

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
