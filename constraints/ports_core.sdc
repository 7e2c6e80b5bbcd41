set core_edge [at_mean_arrival clk]

# lookup
set_input_delay {*}$core_edge -max 360 [get_ports lkp_* -filter "direction == input"]
set_input_delay {*}$core_edge -min 0 [get_ports lkp_* -filter "direction == input"]
set_output_delay {*}$core_edge -max 360 [get_ports lkp_ready]
set_output_delay {*}$core_edge -min 0 [get_ports lkp_ready]

# invalidate
set_input_delay {*}$core_edge -max 360 [get_ports inv_* -filter "direction == input"]
set_input_delay {*}$core_edge -min 0 [get_ports inv_* -filter "direction == input"]
set_output_delay {*}$core_edge -max 360 [get_ports inv_ready]
set_output_delay {*}$core_edge -min 0 [get_ports inv_ready]

# fill
set_input_delay {*}$core_edge -max 405 [get_ports fill_* -filter "direction == input"]
set_input_delay {*}$core_edge -min 0 [get_ports fill_* -filter "direction == input"]
set_output_delay {*}$core_edge -max 405 [get_ports fill_ready]
set_output_delay {*}$core_edge -min 0 [get_ports fill_ready]

# delivery
set_input_delay {*}$core_edge -max 450 [get_ports dlv_ready]
set_input_delay {*}$core_edge -min 0 [get_ports dlv_ready]
set_output_delay {*}$core_edge -max 450 [get_ports dlv_* -filter "direction == output"]
set_output_delay {*}$core_edge -min 0 [get_ports dlv_* -filter "direction == output"]
