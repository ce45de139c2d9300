# Top views

# Drop the drivers that the top's constraints set at every input, because
# the timing model would count them into every arc
proc set_driving_cell {args} {}

source [file join [file dirname [file normalize [info script]]] abstract.tcl]
puts "views: wrote $results/${design}_$corner_name.lib[expr {$corner eq "SS" ? " and $results/$design.lef" : ""}]"
