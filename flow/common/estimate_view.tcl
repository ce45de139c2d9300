# Partition view under the coupling estimate

source [file join [file dirname [file normalize [info script]]] init.tcl]
source $flow_dir/common/util.tcl

read_db $results/6_final.odb

# Time the block as the views do, on the extraction that the flat run reads
set no_drivers 1
set clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set spef $::env(FLOW_ESTIMATE_SPEF)
read_spef $spef
source $::env(FLOW_HOOKS)/view_timing.tcl

# Take the estimate's wires: every coupling capacitor at the Miller factor on
# late paths and none on early ones. The top's nominal view reads a copy's
# outputs up to 26 ps later at FF than the flat run does under the estimate
# (ecc_uncorrected[0] of u_bank_group1, layout run 120), so the top repairs
# its boundary paths on this view.
read_spef -max -coupling_reduction_factor $coupling_miller $spef
read_spef -min -coupling_reduction_factor 0 $spef
set corner_name [string tolower $corner]
set view $results/${design}_estimate_$corner_name.lib
write_timing_model -library_name ${design}_estimate_$corner_name -cell_name $design $view
puts "Estimate view: wrote $view from $spef"
