# Scan chains and shift bench glue

set argv [lassign $argv level out_dir]
source [file join [file dirname [info script]] netlist.tcl]

# Read the netlists
set netlist_modules {}
foreach file $argv {
  if {![file exists $file]} {
    puts "FAIL netlist: $file does not exist"
    exit 1
  }
  puts "scan shift: reading $file"
  set netlist_modules [dict merge $netlist_modules [read_netlist $file]]
}
if {![dict exists $netlist_modules $level]} {
  puts "FAIL netlist: no module $level in $argv"
  exit 1
}
set module [dict get $netlist_modules $level]
set ports [dict get $module ports]
if {![dict exists $ports scan_in] || ![dict exists $ports scan_out]} {
  puts "FAIL netlist: $level has no scan_in and scan_out ports"
  exit 1
}

# Trace each chain from its scan input to the scan output of the same bit
lassign [dict get $ports scan_in] direction msb lsb
set chains [expr {$msb - $lsb + 1}]
set lengths {}
set inverted {}
set faults 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $level "scan_in\[$chain\]"] registers inversions end through
  set parity [expr {$inversions % 2}]
  lappend lengths $registers
  lappend inverted $parity
  set detail [format "%d registers, %d inversions (%s)" $registers $inversions [expr {$parity ? "inverting" : "not inverting"}]]
  if {[llength $through] > 0} {
    append detail ", through " [join $through ", "]
  }
  if {$end eq "scan_out\[$chain\]"} {
    puts "chain scan_in\[$chain\] to $end: $detail"
  } else {
    puts "FAIL chain scan_in\[$chain\]: ends at $end, not at scan_out\[$chain\]; $detail"
    incr faults
  }
}

# Write the testbench glue: chain table, port signals and the instance.
# Clocks follow the bench's clock, and every other input starts low.
file mkdir $out_dir
set glue [open $out_dir/scan_shift_dut.svh w]
puts $glue "localparam int CHAINS = $chains;"
puts $glue "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $glue "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $glue "localparam bit INVERTED \[CHAINS\] = '{[join $inverted {, }]};"
set held {}
dict for {name port} $ports {
  lassign $port direction msb lsb
  set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
  if {$direction eq "output"} {
    puts $glue "wire ${range}$name;"
  } elseif {[regexp {^(core_clk|hclk)$} $name]} {
    puts $glue "wire $name = clock;"
  } else {
    puts $glue "logic ${range}$name;"
    lappend held $name
  }
}
puts $glue "$level dut (.*);"
puts $glue "task automatic hold_inputs();"
foreach name $held {
  puts $glue "  $name = '0;"
}
puts $glue "endtask"
close $glue
puts "scan shift: testbench glue for $chains chains in $out_dir/scan_shift_dut.svh"
exit [expr {$faults > 0}]
