# Abstract with one pin moved and a wider outline

# Copy a LEF with its outline 0.432 um wider and the first signal pin's
# shapes moved 0.144 um east
lassign $argv input output
set channel [open $input]
set text [read $channel]
close $channel

if {![regexp {SIZE ([0-9.]+) BY} $text -> width]} {
  error "no SIZE in $input"
}
set text [regsub {SIZE [0-9.]+ BY} $text "SIZE [format %.3f [expr {$width + 0.432}]] BY"]

set start [string first "USE SIGNAL" $text]
set pin_start [string last "  PIN " $text $start]
regexp -start $pin_start {PIN (\S+)} $text -> pin
set pin_end [string first "  END $pin" $text $start]
set block [string range $text $pin_start $pin_end]
set moved [regsub -all -line {RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)} $block {RECT @\1@ \2 @\3@ \4} block]
while {[regexp {@([-0-9.]+)@} $block -> x]} {
  set block [regsub {@[-0-9.]+@} $block [format %.3f [expr {$x + 0.144}]]]
}
if {$moved == 0} {
  error "pin $pin has no RECT in $input"
}
set text [string replace $text $pin_start $pin_end $block]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "moved pin $pin 0.144 um east and widened the outline to [format %.3f [expr {$width + 0.432}]] um in $output"
