# Constraints read back

set design $::env(VIEWS_DESIGN)
set mode $::env(VIEWS_MODE)
set step $::env(VIEWS_STEP)
set platform $::env(PLATFORM_DIR)
set netlist $::env(VIEWS_NETLIST)
set spef $::env(VIEWS_SPEF)
set figures_file $::env(VIEWS_FIGURES)
set session "$design $mode"
set tolerance 5.0

source [file join [file dirname [file normalize [info script]]] views_timing.tcl]
set sdc [expr {$step eq "source" ? $::env(VIEWS_SOURCE_SDC) : $::env(VIEWS_SDC)}]
set inputs [list $netlist $spef $sdc {*}$::env(VIEWS_MACRO_LIBS)]
if {$step eq "view"} {
  lappend inputs $figures_file
}
require_files sdc $session $inputs
read_cells $platform SS $::env(VIEWS_MACRO_LIBS)

puts "sdc $session: $sdc on $netlist with $spef"
read_verilog $netlist
link_design $design
read_spef $spef

# Record the case analysis instead of applying it. OpenSTA passes no clock
# edge through a gate whose test enable is held at 1, so with scan_en held
# high the mean arrival of the project's constraints would be taken from
# the ungated registers alone. Both sessions time with the scan controls
# free and compare the case analysis as written.
set case_settings {}
proc set_case_analysis {value objects} {
  lappend ::case_settings [list $value [lsort [lmap object $objects {get_full_name $object}]]]
}

# Read the project's constraints with the trees counted as built, or the
# hand-off view alone, keeping what the reader says about it
if {$step eq "source"} {
  set clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  with_output_to_variable messages [list read_sdc $sdc]
  set complaints [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
  foreach line [lrange $complaints 0 9] {
    puts "FAIL sdc $session: $line"
  }
  if {[llength $complaints] > 0} {
    puts "FAIL sdc $session: the reader has [llength $complaints] complaints about $sdc"
    exit 1
  }
}

# Take the clocks, each port's slack and the worst slack of the level
set clocks [lsort [lmap clock [all_clocks] {list [get_full_name $clock] [get_property $clock period]}]]
set case_settings [lsort $case_settings]
set slacks [port_slacks 1]
dict set slacks level [list level [slack_value [worst_slack -max]] [slack_value [worst_slack -min]]]
puts "sdc $session $step: clocks $clocks, case analysis $case_settings"
puts [format "sdc %s %s: worst setup %s ps, hold %s ps" $session $step {*}[lrange [dict get $slacks level] 1 2]]

if {$step eq "source"} {
  dict set slacks clocks [list clocks $clocks {}]
  dict set slacks case [list case $case_settings {}]
  write_slacks $figures_file $slacks
  puts "sdc $session: figures of the project's constraints in $figures_file"
  exit 0
}

# Compare the view with the project's constraints
set reference [read_slacks $figures_file]
set faults 0
foreach {key figure} [list clocks $clocks case $case_settings] {
  set expected [expr {[dict exists $reference $key] ? [lindex [dict get $reference $key] 1] : "none"}]
  if {$expected ne $figure} {
    puts "FAIL sdc $session: $key of the view are $figure, of the project's constraints $expected"
    incr faults
  }
  dict unset reference $key
}
incr faults [compare_slacks "sdc $session" $reference $slacks {constraints view} $tolerance {}]
if {$faults > 0} {
  puts "FAIL sdc $session: $faults figures of the view differ by more than $tolerance ps from the project's constraints"
  exit 1
}
puts "PASS sdc $session: the view has the clocks and case analysis of the project's constraints and times every port and the whole level as they do"
