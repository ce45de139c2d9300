# SPEF with every coupling capacitor left out

lassign $argv source target
set input [open $source]
set output [open $target w]
set section ""
set removed 0

# Drop the lines of a capacitance section that name two nodes
while {[gets $input line] >= 0} {
  if {[regexp {^\*(CAP|RES|CONN|INDUC|END)\M} $line -> section]} {
    puts $output $line
    continue
  }
  if {$section eq "CAP" && [llength $line] == 4} {
    incr removed
    continue
  }
  puts $output $line
}
close $input
close $output

if {$removed == 0} {
  puts "spef coupling removed: $source holds no coupling capacitor"
  exit 1
}
puts "spef coupling removed: $removed coupling capacitors left out of $target"
