# Bank group partition constraints

# Mode and period
if {![info exists mode]} {
  set mode flow
}
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1111
}

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The flow leaves the scan controls free, so that it repairs the functional
# and the shift paths together. Both modes hold them constant, so no path
# starts at them.
if {$mode eq "flow"} {
  set_false_path -from [get_ports {scan_en test_mode}]
}

# Scan controls are held low in functional mode
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Scan controls are held high while the chains shift
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads of the top's wires; views for the top are written with no_drivers set
if {![info exists no_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers, as the budgets
# document derives them from the built top. A negative minimum output delay
# is the time that the top's capture registers need the output held.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Request bus from the crossbar register beside the pin field
set request_inputs [get_ports {req_valid req_first req_opcode req_hold req_slot req_mask req_port req_limit req_refuse req_beat}]
set_input_delay {*}$outside -max 600 $request_inputs
set_input_delay {*}$outside -min 20 $request_inputs
set_output_delay {*}$outside -max 300 [get_ports req_credit]
set_output_delay {*}$outside -min -45 [get_ports req_credit]

# Responses to and credits from the port strips at both die edges
set response_outputs [get_ports {rsp_valid rsp_port rsp_desc}]
set_output_delay {*}$outside -max 625 $response_outputs
set_output_delay {*}$outside -min -45 $response_outputs
set_input_delay {*}$outside -max 525 [get_ports rsp_credit]
set_input_delay {*}$outside -min 20 [get_ports rsp_credit]

# Release report to the ownership table in the band
set release_outputs [get_ports {release_done release_slot}]
set_output_delay {*}$outside -max 275 $release_outputs
set_output_delay {*}$outside -min -45 $release_outputs

# Error counts and injection with the register core
set ecc_outputs [get_ports {ecc_corrected ecc_uncorrected ecc_inject_done}]
set_output_delay {*}$outside -max 300 $ecc_outputs
set_output_delay {*}$outside -min -45 $ecc_outputs
set_input_delay {*}$outside -max 475 [get_ports ecc_inject]
set_input_delay {*}$outside -min 20 [get_ports ecc_inject]

# Synchronized reset from the band
set_input_delay {*}$outside -max 850 [get_ports rst_n]
set_input_delay {*}$outside -min 40 [get_ports rst_n]

# Scan ports, wired to the top's south pins
set scan_inputs [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$outside -max 825 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 875 [get_ports scan_out]
set_output_delay {*}$outside -min -30 [get_ports scan_out]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The banks and the table macro have a typical view only, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
