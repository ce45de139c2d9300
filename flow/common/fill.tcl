# Fill stage

source [file join [file dirname [file normalize [info script]]] init.tcl]
source $flow_dir/common/util.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl

read_db $results/5_2_route.odb

# Fill every gap in the rows and join the fillers to the rails
set taps [count_masters TAPCELL*]
filler_placement $fill_masters
global_connect
check_placement -verbose

# Check that the rows are full and the taps stayed
check_rows_filled
check_supplies_connected 1
if {[count_masters TAPCELL*] != $taps} {
  flow_fail "[count_masters TAPCELL*] taps after fill, $taps before"
}
write_figures 5_3_fill [concat [design_figures] [list taps $taps fillers [count_masters FILLER*]]]
finish_checks 5_3_fill

write_db $results/5_3_fill.odb
write_def $results/5_3_fill.def
