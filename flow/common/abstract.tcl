# Partition views

source [file join [file dirname [file normalize [info script]]] init.tcl]
source $flow_dir/common/util.tcl

read_db $results/6_final.odb

# Time the block on its extracted wires, without outside drivers, which the
# top supplies
set no_drivers 1
set clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Time the views as the sign-off timer does
source $::env(FLOW_HOOKS)/view_timing.tcl
set corner_name [string tolower $corner]
write_timing_model -library_name ${design}_$corner_name -cell_name $design $results/${design}_$corner_name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
