# Netlist with one inverter turned into a buffer

# Copy a netlist with the first inverter that feeds a register's data pin
# replaced by a buffer of the same pins, so that register loads the
# complement
lassign $argv input output
set channel [open $input]
set text [read $channel]
close $channel

set data_nets {}
foreach {match net} [regexp -all -inline {\.D\(([^)]+)\)} $text] {
  dict set data_nets [string trim $net] 1
}
set found ""
foreach {match master inst net} [regexp -all -inline -indices {(INVx[0-9]+_ASAP7_75t_[RLS]+) (\S+) \(\.A\([^)]+\),\s*\.Y\(([^)]+)\)\);} $text] {
  set name [string trim [string range $text {*}$net]]
  if {[dict exists $data_nets $name]} {
    set found $master
    set inst_name [string range $text {*}$inst]
    break
  }
}
if {$found eq ""} {
  error "no inverter drives a register's data pin in $input"
}
set text [string replace $text {*}$found BUFx2_ASAP7_75t_R]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "turned inverter $inst_name into a buffer in $output"
