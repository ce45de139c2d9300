# Timing model against the netlist

set design $::env(VIEWS_DESIGN)
set corner [string toupper $::env(VIEWS_CORNER)]
set step $::env(VIEWS_STEP)
set platform $::env(PLATFORM_DIR)
set netlist $::env(VIEWS_NETLIST)
set figures_file $::env(VIEWS_FIGURES)
set session "$design $corner"
set tolerance 5.0

source [file join [file dirname [file normalize [info script]]] views_timing.tcl]

# Stop plainly on a missing view
set inputs [list $netlist $::env(VIEWS_SDC) {*}$::env(VIEWS_MACRO_LIBS)]
if {$step eq "netlist"} {
  lappend inputs $::env(VIEWS_SPEF)
} else {
  lappend inputs $::env(VIEWS_LIB) $figures_file
}
require_files liberty $session $inputs

# Read the cells and macros at this corner
read_cells $platform $corner $::env(VIEWS_MACRO_LIBS)

# Time either the netlist on its parasitics or the model alone in a
# wrapper with the netlist's ports
if {$step eq "netlist"} {
  puts "liberty $session: netlist $netlist with $::env(VIEWS_SPEF)"
  read_verilog $netlist
  link_design $design
  read_spef $::env(VIEWS_SPEF)
} else {
  puts "liberty $session: model $::env(VIEWS_LIB) in a wrapper"
  read_liberty $::env(VIEWS_LIB)
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set start [string first "module $design " $text]
  set end [string first endmodule $text $start]
  if {$start < 0 || $end < 0} {
    puts "FAIL liberty $session: no module $design in $netlist"
    exit 1
  }
  set declarations {}
  set ports {}
  foreach {line direction width name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} \
      [string range $text $start $end]] {
    lappend declarations "  $direction $width$name;"
    lappend ports $name
  }
  set wrapper [file rootname $figures_file]_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module views_wrapper ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $design u_model ([join [lmap port $ports {string cat .$port ( $port )}] {, }]);"
  puts $channel endmodule
  close $channel
  read_verilog $wrapper
  link_design views_wrapper
}

# Read the constraints as the model was written, without input drivers.
# The tree is not counted as built, so the port delays count from the
# clock edge at the clock pin in both sessions, since the model has no
# registers to take a mean arrival from.
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Take each port's worst slack
set slacks [port_slacks [expr {$step eq "netlist"}]]
if {$::unconnected_ports > 0} {
  puts "liberty $session: $::unconnected_ports ports connect to nothing in the netlist"
}
if {[dict size $slacks] == 0} {
  puts "FAIL liberty $session: no ports"
  exit 1
}

# Keep the netlist's figures for the model's session
if {$step eq "netlist"} {
  write_slacks $figures_file $slacks
  puts "liberty $session: slack of [dict size $slacks] ports in $figures_file"
  exit 0
}

# Compare the model with the netlist port by port
set skipped [lsort [split [string trim $::env(VIEWS_SKIP_PORTS)]]]
if {[llength $skipped] > 0} {
  puts "liberty $session: not compared, as the make rule sets: [join $skipped {, }]"
}
set faults [compare_slacks "liberty $session" [read_slacks $figures_file] $slacks {netlist model} $tolerance $skipped]
if {$faults > 0} {
  puts "FAIL liberty $session: $faults port figures differ by more than $tolerance ps or are missing"
  exit 1
}
puts "PASS liberty $session: every port's setup and hold slack of the model is within $tolerance ps of the netlist's"
