# Hold credit as the top's repair reads it

source [file join [file dirname [file normalize [info script]]] .. common init.tcl]
source $flow_dir/common/util.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl
source $flow_dir/cst_top/coupling_credit.tcl

read_db $::env(FLOW_READING_DB)
set spef $::env(FLOW_READING_SPEF)

# Read the constraints on nominal wires, then the estimate's wires
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef
set clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach library_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
  read_spef {*}$corner_option -max -coupling_reduction_factor $coupling_miller $spef
  read_spef {*}$corner_option -min -coupling_reduction_factor 0 $spef
}

# Take the credits and time each corner's worst credited path
take_credits [lindex $corners 0] [lindex $corners end]
report_credited [lindex $corners 0] [lindex $corners end]
finish_checks coupling_reading
