# Constraints with one input budget 100 ps longer

lassign $argv input output
set channel [open $input]
set text [read $channel]
close $channel

if {![regexp -indices -line {^set_input_delay ([0-9.]+) (.*-max .*\[get_ports \{([^\}]+)\}\])$} $text match delay rest port]} {
  error "no set_input_delay -max in $input"
}
set value [string range $text {*}$delay]
set name [string range $text {*}$port]
set text [string replace $text {*}$delay [format %.4f [expr {$value + 100.0}]]]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "raised the input delay of $name from $value to [format %.4f [expr {$value + 100.0}]] ps in $output"
