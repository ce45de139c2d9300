# Partition views

source [file join [file dirname [file normalize [info script]]] init.tcl]
source $flow_dir/common/util.tcl

read_db $results/3_place.odb

# Time the block without outside drivers, which the top supplies
set no_drivers 1
read_flow_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set corner_name [string tolower $corner]
write_timing_model -library_name ${design}_$corner_name -cell_name $design $results/${design}_$corner_name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
