# Constraints of one mode

source [file join [file dirname [file normalize [info script]]] init.tcl]
source $flow_dir/common/util.tcl
source $flow_dir/common/checks.tcl

set view $::env(FLOW_VIEW)
read_db $results/6_final.odb

# Time the extracted wires, so that the budgets count from the routed tree
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Read the mode's constraints with the tree counted as built
set clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
check_constraints_matched
finish_checks views_sdc

write_sdc $view.new
set channel [open $view.new]
set text [read $channel]
close $channel

# Return a clock pin's rising arrival, midway between early and late
proc rising_arrival {pin} {
  with_output_to_variable report [list report_arrival -digits 6 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Return the port that clocks a register through buffers alone, or nothing
# where a clock gate or an inverter stands in between
proc ungated_port {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] kind name inverters
  return [expr {$kind eq "port" && $inverters == 0 ? $name : ""}]
}

# Refer the port budgets to registers that no clock gate drives. OpenSTA
# passes no clock edge through a gate whose test enable is held at 1, so a
# budget counted from a gated register times nothing there in the shift
# mode. The register taken instead is the ungated one nearest in arrival.
set candidates {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set port [ungated_port $pin]
  if {$port ne ""} {
    dict lappend candidates $port $pin
  }
}
set references {}
foreach {match reference} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $reference 1
}
foreach reference [dict keys $references] {
  set pin [get_pins $reference]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set port [net_clock_source [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
  set target [rising_arrival $pin]
  if {[ungated_port $pin] ne ""} {
    puts [format "views: budgets on %s count from %s at %.1f ps, which no clock gate drives" $port $reference $target]
    continue
  }
  if {$target eq "" || ![dict exists $candidates $port]} {
    flow_fail "no ungated register of $port to count the budgets on $reference from"
    continue
  }
  set best ""
  foreach candidate [dict get $candidates $port] {
    set arrival [rising_arrival $candidate]
    if {$arrival ne "" && ($best eq "" || abs($arrival - $target) < abs($best_arrival - $target))} {
      set best [get_full_name $candidate]
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    flow_fail "no ungated register of $port with a clock arrival"
    continue
  }
  set text [string map [list "\{$reference\}" "\{$best\}"] $text]
  puts [format "views: budgets on %s count from %s at %.1f ps instead of the gated %s, %.2f ps apart" \
    $port $best $best_arrival $reference [expr {$best_arrival - $target}]]
}
finish_checks views_sdc

set channel [open $view w]
puts -nonewline $channel $text
close $channel
file delete $view.new
puts "views: wrote $view from $::env(FLOW_SDC)"
