# Timing model with every setup constraint 20 ps longer

lassign $argv input output
set channel [open $input]
set lines [split [read $channel] \n]
close $channel

# Raise every table value inside the setup groups, leaving their indices
set raised 0
set in_setup 0
set out {}
foreach line $lines {
  if {[regexp {timing_type : (\S+);} $line -> type]} {
    set in_setup [string match setup_* $type]
  }
  if {$in_setup && ![string match *index_* $line]} {
    foreach {match numbers} [regexp -all -inline {"([-0-9.,]+)"} $line] {
      set shifted [join [lmap value [split $numbers ,] {format %.2f [expr {$value + 20.0}]}] ,]
      set line [string map [list "\"$numbers\"" "\"$shifted\""] $line]
      incr raised
    }
  }
  lappend out $line
}
if {$raised == 0} {
  error "no setup constraint in $input"
}
set channel [open $output w]
puts -nonewline $channel [join $out \n]
close $channel
puts "raised $raised rows of setup tables by 20 ps in $output"
