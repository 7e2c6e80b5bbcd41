set scan_edge [at_mean_arrival clk]

set_input_delay {*}$scan_edge -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_edge -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_edge -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out*]
