# Parasitics read back

set design $::env(VIEWS_DESIGN)
set corner [string toupper $::env(VIEWS_CORNER)]
set platform $::env(PLATFORM_DIR)
set netlist $::env(VIEWS_NETLIST)
set spef $::env(VIEWS_SPEF)
set report $::env(VIEWS_REPORT)
set session "$design $corner"

source [file join [file dirname [file normalize [info script]]] views_timing.tcl]
require_files spef $session [list $netlist $spef {*}$::env(VIEWS_MACRO_LIBS)]
read_cells $platform $corner $::env(VIEWS_MACRO_LIBS)

# Link the netlist and read the parasitics, keeping what the reader says
puts "spef $session: $spef on $netlist"
read_verilog $netlist
link_design $design
with_output_to_variable messages [list read_spef $spef]
set complaints [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
foreach line [lrange $complaints 0 9] {
  puts "FAIL spef $session: $line"
}
if {[llength $complaints] > 10} {
  puts "FAIL spef $session: [expr {[llength $complaints] - 10}] more messages of the reader"
}

# List the drivers without parasitics
report_parasitic_annotation -report_unannotated > $report
set channel [open $report]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] \
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  puts "FAIL spef $session: no annotation counts in $report"
  exit 1
}

# Fail on every driver without parasitics whose net reaches a load; a
# driver whose net reaches nothing has no wire to extract
set loaded {}
set unloaded 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    set others 1
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
    set others 0
  } else {
    puts "FAIL spef $session: unannotated driver $name is not in the netlist"
    lappend loaded $name
    continue
  }
  set loads 0
  if {[llength $net] == 1 && $net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] - $others + [llength [get_ports -quiet -of_objects $net]]}]
  }
  if {$loads > 0} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
puts "spef $session: $unannotated drivers unannotated, $partial partially, of them $unloaded driving nothing; list in $report"

set failed [expr {[llength $complaints] > 0 || $partial > 0 || [llength $loaded] > 0}]
if {[llength $loaded] > 0} {
  puts "FAIL spef $session: [llength $loaded] drivers of loaded nets have no parasitics, such as [lrange $loaded 0 4]"
}
if {$partial > 0} {
  puts "FAIL spef $session: $partial drivers are partly annotated"
}
if {$failed} {
  exit 1
}
puts "PASS spef $session: every loaded net of the netlist is annotated"
