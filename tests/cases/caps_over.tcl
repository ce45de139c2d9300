# A report with one figure of the release caps raised

# buffers: the top's buffer census with its hold buffers raised so that the
# count, repeaters, repair and hold together, is the value given, in the
# first class of hold and in its total line
# power: a sign-off report whose power_mw, in its figures and in its power
# check, is the value given
# utilization: the partition's area census whose Summary line gives the
# value as its utilization without spares
lassign $argv kind source target value
set channel [open $source]
set text [read $channel]
close $channel

switch -- $kind {
  buffers {
    set counted 0
    foreach {line name cells} [regexp -all -inline -line {^(\S+)\s+total\s+(\d+)\s} $text] {
      if {$name ni {input output hold}} {
        incr counted $cells
      }
    }
    set hold [expr {$value - $counted}]
    if {![regexp -line {^hold\s+total\s+(\d+)\s} $text -> old_total]
        || ![regexp -line {^hold\s+(?!total)\S.*\S\s+(\d+)\s+\S+$} $text first_line old_first]} {
      error "no hold buffers in $source"
    }
    set new_first [expr {$old_first + $hold - $old_total}]
    set first_new [regsub {(\s)\d+(\s+\S+)$} $first_line "\\1[format %*d [string length $old_first] $new_first]\\2"]
    set text [string map [list $first_line $first_new] $text]
    set changed [regsub -line {^(hold\s+total\s+)\d+} $text "\\1$hold" text]
    puts "caps over: $hold hold buffers, $value in the count, in $target"
  }
  power {
    set changed [regsub -all {("power_mw": (\{\s*"value": )?)[0-9.eE+-]+} $text "\\1$value" text]
    if {$changed != 2} {
      error "expected power_mw twice in $source, found it $changed times"
    }
    puts "caps over: power_mw $value mW in $target"
  }
  utilization {
    set changed [regsub -line {^(Summary: .*\()[0-9.]+(% without spares\))} $text "\\1$value\\2" text]
    if {$changed != 1} {
      error "no utilization without spares in the Summary line of $source"
    }
    puts "caps over: $value% without spares in $target"
  }
  default {
    error "unknown kind $kind"
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
