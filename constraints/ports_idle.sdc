# In shift mode the tester holds the functional and register-file ports still, so they are bounded as
# asynchronous ports rather than given the budgets of their interfaces.
set idle_edge [at_mean_arrival clk]
set idle_inputs [get_ports {lkp_* fill_* inv_* dlv_ready apb_*} -filter "direction == input"]
set idle_outputs [get_ports {lkp_ready fill_ready inv_ready dlv_* apb_*} -filter "direction == output"]
set_input_delay {*}$idle_edge 0 $idle_inputs
set_output_delay {*}$idle_edge 0 $idle_outputs
set_max_delay -ignore_clock_latency -from $idle_inputs $core_period
set_false_path -hold -from $idle_inputs
set_max_delay -ignore_clock_latency -to $idle_outputs $core_period
set_false_path -hold -to $idle_outputs
