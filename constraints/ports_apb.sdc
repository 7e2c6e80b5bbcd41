set apb_edge [at_mean_arrival pclk]

set_input_delay {*}$apb_edge -max 4000 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$apb_edge -min 0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$apb_edge -max 4000 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$apb_edge -min 0 [get_ports apb_* -filter "direction == output"]
