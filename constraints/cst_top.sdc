# Top-level constraints

# Mode and periods
if {![info exists mode]} {
  set mode flow
}
if {$mode eq "shift"} {
  set core_period 10000
  set fabric_period 10000
} else {
  set core_period 1111
  set fabric_period 2222
}

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 67 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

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

# Drivers and loads at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# Sub-core ports
set subcore_inputs [get_ports -filter "direction == input" {sc?_req_* sc?_rsp_*}]
set subcore_outputs [get_ports -filter "direction == output" {sc?_req_* sc?_rsp_*}]
set_input_delay {*}$core_outside -max 445 $subcore_inputs
set_input_delay {*}$core_outside -min 0 $subcore_inputs
set_output_delay {*}$core_outside -max 555 $subcore_outputs
set_output_delay {*}$core_outside -min 0 $subcore_outputs

# AHB-Lite port
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_outside -max 1220 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1220 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan chains 0 to 4 on the core clock, chain 5 on the fabric clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core_outside -max 445 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 555 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 445 [get_ports {scan_in[5]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$fabric_outside -max 555 [get_ports {scan_out[5]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[5]}]

# Scan controls reach both domains
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 445 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_input_delay {*}$fabric_outside -max 445 -add_delay $test_inputs
set_input_delay {*}$fabric_outside -min 0 -add_delay $test_inputs

# Resets are asynchronous at the pins and enter through synchronizers, so they are bounded without a hold check
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# Register handshake between the domains passes through synchronizers, so it is bounded without a hold check
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The queue macros have a typical view only, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
