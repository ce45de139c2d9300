# Spare reach of a routed level

lassign $argv level report target_reach
if {$target_reach eq "" || ![string is double $target_reach]} {
  puts "FAIL spare reach of $level: no reach given, usage: spare_reach.tcl LEVEL REPORT REACH_UM"
  exit 1
}
if {![file exists $report]} {
  puts "FAIL spare reach of $level: no census report $report"
  exit 1
}
set channel [open $report]
set text [read $channel]
close $channel

# Make sure that the report is the level's own
if {![regexp -line {^Census of .*, block (\S+)$} $text -> block]} {
  puts "FAIL spare reach of $level: no block named in $report"
  exit 1
}
if {$block ne $level} {
  puts "FAIL spare reach of $level: $report is the census of $block"
  exit 1
}

# Read the farthest cell and the count beyond the reach
if {![regexp -line {^Farthest of (\d+) cells .* from such a group: ([0-9.]+) um, (\S+) \((\S+)\) at ([0-9.]+), ([0-9.]+) um, nearest (\S+)$} \
    $text -> cells farthest name master x y group]} {
  puts "FAIL spare reach of $level: no farthest cell in $report"
  exit 1
}
if {![regexp -line {^Cells beyond the ([0-9.]+) um reach: (\d+)$} $text -> reach beyond]} {
  puts "FAIL spare reach of $level: no count of cells beyond the reach in $report"
  exit 1
}
if {![regexp -line {^Groups holding a free spare of every kind: (\d+) of (\d+)$} $text -> full groups]} {
  puts "FAIL spare reach of $level: no count of full groups in $report"
  exit 1
}

# Take the count only at the target reach, since the census counts beyond
# the reach that the level's setup gives
if {abs($reach - $target_reach) > 1e-6} {
  puts [format "FAIL spare reach of %s: the census counts cells beyond %.1f um, the target is %.1f um" $level $reach $target_reach]
  exit 1
}

set verdict [expr {$beyond == 0 && $farthest <= $target_reach ? "PASS" : "FAIL"}]
puts [format "%s spare reach of %s: %d of %d cells beyond %.1f um of a full group (%d of %d full), farthest %.1f um, %s (%s) at %.1f, %.1f um" \
  $verdict $level $beyond $cells $target_reach $full $groups $farthest $name $master $x $y]
