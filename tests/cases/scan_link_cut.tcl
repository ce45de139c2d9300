# Scan chain with one link cut

# Copy a partition netlist with the scan input of the 100th register of
# chain 1 tied low, so the chain stops there
lassign $argv input output
source [file join [file dirname [info script]] .. .. checks netlist.tcl]
set netlist_modules [read_netlist $input]
set module [dict get $netlist_modules cst_bank_group]

set net {scan_in[1]}
for {set count 1} {$count <= 100} {incr count} {
  set loads [scan_loads $module $net]
  lassign [lindex $loads 0] kind inst
  if {[llength $loads] != 1 || $kind ne "register"} {
    error "chain 1 has no register $count"
  }
  lassign [dict get $module insts $inst] cell pins
  set net [dict get $pins QN]
}

set channel [open $input]
set text [read $channel]
close $channel
set start [string first "$cell $inst" $text]
set end [string first ";" $text $start]
set statement [string range $text $start $end]
set cut [regsub {\.SI\([^)]*\)} $statement {.SI(1'b0)}]
set channel [open $output w]
puts -nonewline $channel [string replace $text $start $end $cut]
close $channel
puts "cut chain 1 at register 100 ($inst) in $output"
