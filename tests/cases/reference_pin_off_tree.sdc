# Request data bit 30 of sub-core 1 with its early delay counted from a data pin

set port [get_ports {sc1_req_data[30]}]
set data_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_ports {ahb_hwdata[7]}]] -filter "direction == input"] 0]
set_input_delay -clock core_clk -reference_pin $data_pin -min 0 $port
