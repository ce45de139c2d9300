# Top repair under the coupling estimate

source [file join [file dirname [file normalize [info script]]] .. common init.tcl]
source $flow_dir/common/util.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl
source $flow_dir/cst_top/coupling_credit.tcl

set from $::env(FLOW_COUPLING_FROM)
set stage $::env(FLOW_COUPLING_STAGE)
set spef $results/$from.spef
set slow [lindex $corners 0]
set fast [lindex $corners end]

# Time the copies at the fast corner on the partition's view under the
# estimate, which reads their boundary paths within 2.4 ps of the flat run
# (layout run 120), where the nominal view read up to 26 ps more hold
read_liberty -corner $fast $::env(FLOW_PARTITION_ESTIMATE_VIEW)
read_db $results/$from.odb

# Read the constraints on nominal wires
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef
set clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
proc figures {} {
  return [format "setup %.1f ps at %s, hold %.1f ps at %s" \
    [worst_slack -corner $::slow -max] $::slow [worst_slack -corner $::fast -min] $::fast]
}
puts "Coupling repair: nominal wires, [figures]"
remove_fillers
set cells_before [llength [[ord::get_db_block] getInsts]]
source $::env(FLOW_HOOKS)/eco_open.tcl

# Keep hold cells off the nets that the response ready inputs share
# between their short stall paths and the long FIFO-read updates
protect_ready_inputs

# Pad hold on nominal wires to the routed repair's margin, where the first
# pass left it short, so that the final stage's routed repair has next to
# nothing to pad behind this repair
if {$::env(FLOW_COUPLING_NOMINAL_HOLD)} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
  source $::env(FLOW_HOOKS)/top_nominal_hold_repair.tcl
  set_dont_use [get_lib_cells $hold_delay_cells]
  puts "Coupling repair: nominal hold padded to $routed_hold_margin ps, [figures]"
}

# Time the late paths with every coupling capacitor at the Miller factor and
# the early ones without, clock branches included, as the estimate does
foreach library_corner $corners {
  read_spef -corner $library_corner -max -coupling_reduction_factor $coupling_miller $spef
  read_spef -corner $library_corner -min -coupling_reduction_factor 0 $spef
}
puts "Coupling repair: estimate, [figures]"

# Take the inputs' delays and hold credits from the estimate's sessions
take_credits $slow $fast
report_credited $slow $fast

# Repair the paths through the partitions' pins in full, which the flat run
# judges as boundary paths, with the top's own paths set aside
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
set own_paths [list [list -from $own_clock_pins -to $own_data_pins] [list -from [all_inputs] -to $own_data_pins] \
  [list -from $own_clock_pins -to [all_outputs]] [list -from [all_inputs] -to [all_outputs]]]
foreach path $own_paths {
  set_false_path {*}$path
}
repair_timing -setup -setup_margin $coupling_setup_margin -skip_pin_swap
unset_dont_use [get_lib_cells $hold_delay_cells]
source $::env(FLOW_HOOKS)/coupling_hold_repair.tcl
set_dont_use [get_lib_cells $hold_delay_cells]
puts "Coupling repair: paths through the pins of [llength $partitions] partitions repaired, [figures]"
foreach path $own_paths {
  unset_path_exceptions {*}$path
}

# Size and buffer the top's own late paths, then pad their hold misses
# with the credit, every other path kept whole
repair_timing -setup -setup_margin $coupling_own_setup_margin -skip_pin_swap
puts "Coupling repair: the top's own late paths repaired, [figures]"
unset_dont_use [get_lib_cells $hold_delay_cells]
source $::env(FLOW_HOOKS)/top_coupling_hold_repair.tcl
set_dont_use [get_lib_cells $hold_delay_cells]

# Pad the ends that the hold repair leaves short with small buffers at
# their pins, one at a time, and take back a buffer that leaves the pin's
# setup under the floor. The hold repair left the request inputs of
# g_ingress[3] up to 7.7 ps short in layout run 121, where setup under the
# estimate stood at 19 ps, under its margin.
set padded 0
foreach path [find_timing_paths -path_delay min -slack_max $coupling_own_hold_margin -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  for {set count 0} {$count < $hold_pad_most && [get_property $pin slack_min] < $coupling_own_hold_margin} {incr count} {
    set buffer [insert_buffer -buffer_cell $hold_pad_cell -load_pins $pin -buffer_name hold_pad -net_name hold_pad]
    if {[get_property $pin slack_max] < $hold_pad_setup_floor} {
      remove_buffers [list [get_full_name $buffer]]
      break
    }
    incr padded
  }
}
puts "Coupling repair: $padded buffers pad the ends that the hold repair left short, [figures]"
puts "Coupling repair: after, [figures], [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added"

# Route what changed and fill the rows again
source $::env(FLOW_HOOKS)/eco_route.tcl
filler_placement $fill_masters
global_connect
check_placement -verbose
check_rows_filled
check_supplies_connected 1
write_figures $stage [design_figures]
finish_checks $stage

write_db $results/$stage.odb
write_def $results/$stage.def
