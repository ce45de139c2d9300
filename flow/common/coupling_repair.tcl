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

# Time the late paths at the slow corner and the early ones at the fast one
proc estimate_figures {} {
  return [format "setup %.1f ps at %s, hold %.1f ps at %s" \
    [worst_slack -corner [lindex $::corners 0] -max] [lindex $::corners 0] \
    [worst_slack -corner [lindex $::corners end] -min] [lindex $::corners end]]
}
puts "Coupling repair: before, [estimate_figures]"
remove_fillers
set cells_before [llength [[ord::get_db_block] getInsts]]
source $::env(FLOW_HOOKS)/eco_open.tcl

# A partition leaves its port paths to the nominal repair, since their far
# ends are the top's registers and the flat run judges them with the top's
# wires. A top sizes the cells of its own late paths alone, and then repairs
# the paths through a partition's pins, which the flat run judges as
# boundary paths, in full.
if {$coupling_scope eq "partition"} {
  set_false_path -from [all_inputs]
  set_false_path -to [all_outputs]
} else {
  repair_timing -setup -setup_margin $coupling_own_setup_margin -skip_pin_swap -skip_buffering
  puts "Coupling repair: the top's own paths sized, [estimate_figures]"
  set partitions [lmap inst [find_macros $partition_masters] {$inst getName}]
  set own_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_name [get_property $pin instance]] ni $partitions} {
      lappend own_clock_pins $pin
    }
  }
  set own_data_pins {}
  foreach pin [all_registers -data_pins] {
    if {[get_name [get_property $pin instance]] ni $partitions} {
      lappend own_data_pins $pin
    }
  }
  set_false_path -from $own_clock_pins -to $own_data_pins
  set_false_path -from [all_inputs] -to $own_data_pins
  set_false_path -from $own_clock_pins -to [all_outputs]
  set_false_path -from [all_inputs] -to [all_outputs]
  puts "Coupling repair: paths through the pins of [llength $partitions] partitions only"
}

# Repair setup at the slow corner and hold at the fast one, under the estimate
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
