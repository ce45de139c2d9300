# SPEF with one loaded net left out

lassign $argv source target
set input [open $source]
set output [open $target w]
set names [dict create]
set block {}
set removed ""

# Keep each net unless it is the first one inside the block with a driver and a load
proc finish {output block names} {
  set ports 0
  set drivers {}
  set loads 0
  foreach line $block {
    if {[regexp {^\*P } $line]} {
      incr ports
    } elseif {[regexp {^\*I (\S+) O} $line -> pin]} {
      lappend drivers $pin
    } elseif {[regexp {^\*I \S+ I} $line]} {
      incr loads
    }
  }
  if {$ports == 0 && [llength $drivers] == 1 && $loads > 0} {
    lassign [split [lindex $drivers 0] :] instance pin
    set net [lindex [lindex $block 0] 1]
    return "[dict get $names $net] driven by [dict get $names $instance]/$pin"
  }
  puts $output [join $block \n]
  return ""
}

while {[gets $input line] >= 0} {
  if {[llength $block] > 0} {
    lappend block $line
    if {$line eq "*END"} {
      if {$removed eq ""} {
        set removed [finish $output $block $names]
      } else {
        puts $output [join $block \n]
      }
      set block {}
    }
    continue
  }
  if {[regexp {^(\*\d+) (\S+)$} $line -> key name]} {
    dict set names $key $name
  }
  if {[string match {\*D_NET *} $line]} {
    set block [list $line]
    continue
  }
  puts $output $line
}
close $input
close $output

if {$removed eq ""} {
  puts "spef net removed: no net with a driver and a load inside $source"
  exit 1
}
puts "spef net removed: $removed, left out of $target"
