# Top repair under the coupling estimate

source [file join [file dirname [file normalize [info script]]] .. common init.tcl]
source $flow_dir/common/util.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl

set from $::env(FLOW_COUPLING_FROM)
set stage $::env(FLOW_COUPLING_STAGE)
set spef $results/$from.spef
set slow [lindex $corners 0]
set fast [lindex $corners end]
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
  repair_timing -hold -hold_margin $routed_hold_margin -setup_margin $setup_target -hold_missed_only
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

# Read a corner's estimate session on this layout: its delays of the core
# clock's inputs as {port {side value reference}}, and the least credit of
# each input's hold paths within the estimate's reach as {port credit}
proc read_session {folder} {
  set delays [dict create]
  set channel [open $folder/constraints.sdc]
  foreach line [split [read $channel] \n] {
    if {![string match "set_input_delay *core_clk*" $line]} {
      continue
    }
    if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{core_clk\}\] -(min|max)( -add_delay)? -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
        $line -> value side more reference ports]} {
      flow_fail "unread line of $folder/constraints.sdc: $line"
      continue
    }
    foreach port $ports {
      dict lappend delays $port [list $side $value $reference]
    }
  }
  close $channel
  set credits [dict create]
  set channel [open $folder/hold.ends]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[llength $line] != 7 || ![string is double -strict [lindex $line 3]]} {
      flow_fail "unread line $number of $folder/hold.ends: $line"
      continue
    }
    lassign $line class ends timed credit judged start finish
    if {$credit > 0 && (![dict exists $credits $start] || $credit < [dict get $credits $start])} {
      dict set credits $start $credit
    }
  }
  close $channel
  return [list $delays $credits]
}

# Read the early arrival of the core clock at a clock pin at one corner
proc early_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $early]} {
    flow_fail "no early arrival of the core clock at $pin at $corner"
    return 0.0
  }
  return $early
}

# Take each input's delays from the estimate's own sessions, which read the
# constraints one corner at a time as the check does: the late delay from
# the slow corner's reference pin, the early one from the fast corner's,
# with its credit in it. A delay counts from one pin at every corner, so the
# slow corner's credit is brought to the fast corner's pin, and the smaller
# of the two stands. That is exact at the fast corner, and at the slow
# corner where it is the smaller; elsewhere the slow corner's hold reads
# worse here than in the check.
lassign [read_session $::env(FLOW_ESTIMATE_SLOW)] slow_delays slow_credits
lassign [read_session $::env(FLOW_ESTIMATE_FAST)] fast_delays fast_credits
set taken 0
set credited 0
set slow_bound 0
dict for {port fast_entries} $fast_delays {
  if {![dict exists $slow_delays $port] || [llength $fast_entries] != 2 || [llength [dict get $slow_delays $port]] != 2} {
    continue
  }
  set late [lsearch -inline -index 0 [dict get $slow_delays $port] max]
  set early [lsearch -inline -index 0 $fast_entries min]
  if {$late eq "" || $early eq ""} {
    flow_fail "input $port lacks a late delay at $slow or an early one at $fast"
    continue
  }
  lassign $late side late_value late_reference
  lassign $early side early_value early_reference
  set early_value [expr {$early_value + ([dict exists $fast_credits $port] ? [dict get $fast_credits $port] : 0.0)}]
  if {[dict exists $slow_credits $port]} {
    set slow_reference [lindex [lsearch -inline -index 0 [dict get $slow_delays $port] min] 2]
    set slow_value [expr {[early_arrival $slow_reference $slow] - [early_arrival $early_reference $slow] + [dict get $slow_credits $port]}]
    if {$slow_value < $early_value} {
      set early_value $slow_value
      incr slow_bound
    }
  }
  set_input_delay -max $late_value -clock core_clk -reference_pin [get_pins $late_reference] [get_ports $port]
  set_input_delay -min $early_value -clock core_clk -reference_pin [get_pins $early_reference] [get_ports $port]
  incr taken
  if {[dict exists $fast_credits $port]} {
    incr credited
  }
}
if {$taken == 0} {
  flow_fail "no input took its delays from the estimate's sessions"
}
puts "Coupling repair: $taken inputs take the estimate sessions' reference pins, $credited with a credit, $slow_bound of those bound by $slow"

# Time each corner's worst credited hold path of the estimate as the repair sees it
foreach {corner folder} [list $slow $::env(FLOW_ESTIMATE_SLOW) $fast $::env(FLOW_ESTIMATE_FAST)] {
  set channel [open $folder/hold.ends]
  set worst ""
  foreach line [split [read $channel] \n] {
    if {$line ne "" && ![string match #* $line] && [lindex $line 3] > 0} {
      set worst $line
      break
    }
  }
  close $channel
  if {$worst ne ""} {
    lassign $worst class ends timed credit judged start finish
    set paths [sta::find_timing_paths -path_delay min -from [get_ports $start] -to [get_pins $finish] -corner $corner]
    puts [format "Coupling repair: worst credited hold path at %s, %s to %s, %.1f ps as timed and %.1f ps with the credit in the check, %.1f ps here" \
      $corner $start $finish $timed $judged [get_property [lindex $paths 0] slack]]
  }
}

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
repair_timing -hold -hold_margin $coupling_own_hold_margin -setup_margin $coupling_own_setup_margin -hold_missed_only
set_dont_use [get_lib_cells $hold_delay_cells]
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
