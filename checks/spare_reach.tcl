# Spare reach of a routed level

lassign $argv report
if {![file exists $report]} {
  puts "FAIL spare reach: no census report $report"
  exit 1
}
set channel [open $report]
set text [read $channel]
close $channel

# Read the farthest cell and the count beyond the reach
if {![regexp -line {^Farthest of (\d+) cells .* from such a group: ([0-9.]+) um, (\S+) \((\S+)\) at ([0-9.]+), ([0-9.]+) um, nearest (\S+)$} \
    $text -> cells farthest name master x y group]} {
  puts "FAIL spare reach: no farthest cell in $report"
  exit 1
}
if {![regexp -line {^Cells beyond the ([0-9.]+) um reach: (\d+)$} $text -> reach beyond]} {
  puts "FAIL spare reach: no count of cells beyond the reach in $report"
  exit 1
}
if {![regexp -line {^Groups holding a free spare of every kind: (\d+) of (\d+)$} $text -> full groups]} {
  puts "FAIL spare reach: no count of full groups in $report"
  exit 1
}

set verdict [expr {$beyond == 0 && $farthest <= $reach ? "PASS" : "FAIL"}]
puts [format "%s spare reach: %d of %d cells beyond %.1f um of a full group (%d of %d full), farthest %.1f um, %s (%s) at %.1f, %.1f um" \
  $verdict $beyond $cells $reach $full $groups $farthest $name $master $x $y]
