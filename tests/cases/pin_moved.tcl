# Partition with one pin moved a track

# Copy a DEF with one signal pin moved one M5 track (0.048 um) east
lassign $argv input output pin
set channel [open $input]
set text [read $channel]
close $channel

if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> dbu]} {
  error "no UNITS in $input"
}
set pins_start [string first "\nPINS " $text]
set pin_start [string first "\n    - $pin + NET " $text $pins_start]
if {$pins_start < 0 || $pin_start < 0} {
  error "no pin $pin in the PINS of $input"
}
set pin_end [string first ";" $text $pin_start]
set entry [string range $text $pin_start $pin_end]
if {![regexp {\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \)} $entry -> status x y]} {
  error "pin $pin is not placed in $input"
}
set moved_x [expr {$x + round(0.048 * $dbu)}]
set entry [regsub {\+ (PLACED|FIXED) \( -?[0-9]+ } $entry "+ $status ( $moved_x "]
set text [string replace $text $pin_start $pin_end $entry]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts [format "moved pin %s from x %.3f to %.3f um in %s" $pin [expr {$x / double($dbu)}] [expr {$moved_x / double($dbu)}] $output]
