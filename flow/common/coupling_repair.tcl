# Repair under the coupling estimate

source [file join [file dirname [file normalize [info script]]] init.tcl]
source $flow_dir/common/util.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl

read_db $results/5_3_fill.odb
set spef $results/5_3_fill.spef

# Time the late paths with every coupling capacitor at the Miller factor and
# the early ones without, clock branches included, as the estimate does
set_operating_conditions -analysis_type on_chip_variation
foreach library_corner $corners {
  read_spef -corner $library_corner -max -coupling_reduction_factor $coupling_miller $spef
  read_spef -corner $library_corner -min -coupling_reduction_factor 0 $spef
}
set clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Leave the port paths to the nominal repair. Their far ends are the top's
# registers, so the flat run judges them with the top's wires.
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]

# Repair setup at the slow corner and hold at the fast one, under the estimate
proc estimate_figures {} {
  return [format "setup %.1f ps at %s, hold %.1f ps at %s" \
    [worst_slack -corner [lindex $::corners 0] -max] [lindex $::corners 0] \
    [worst_slack -corner [lindex $::corners end] -min] [lindex $::corners end]]
}
puts "Coupling repair: before, [estimate_figures]"
remove_fillers
set cells_before [llength [[ord::get_db_block] getInsts]]
source $::env(FLOW_HOOKS)/eco_open.tcl
repair_timing -setup -setup_margin $coupling_setup_margin -skip_pin_swap

# Pad hold with the kit's delay cells, which give about twice the delay of
# the smallest buffer for their area at the fast corner
unset_dont_use [get_lib_cells $hold_delay_cells]
source $::env(FLOW_HOOKS)/coupling_hold_repair.tcl
set_dont_use [get_lib_cells $hold_delay_cells]
puts "Coupling repair: after, [estimate_figures], [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added"

# Route what changed and fill the rows again
source $::env(FLOW_HOOKS)/eco_route.tcl
filler_placement $fill_masters
global_connect
check_placement -verbose
check_rows_filled
check_supplies_connected 1
write_figures 5_4_coupling [design_figures]
finish_checks 5_4_coupling

write_db $results/5_4_coupling.odb
