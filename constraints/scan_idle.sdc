# The scan ports carry data only while scan_en is high, which shift mode times at the tester's clock. Here
# scan_en is held low, so they are bounded as asynchronous ports.
set scan_edge [at_mean_arrival clk]
set_input_delay {*}$scan_edge 0 [get_ports scan_in*]
set_output_delay {*}$scan_edge 0 [get_ports scan_out*]
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] $core_period
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] $core_period
set_false_path -hold -to [get_ports scan_out*]

# Chains pass from the register file's flops into core flops through a lockup latch on pclk. Only shift mode
# captures that path, so here it keeps the bound of the other crossings.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups] > 0} {
  set_max_delay -ignore_clock_latency -from $lockups -to [get_clocks clk] $core_period
  set_false_path -hold -from $lockups -to [get_clocks clk]
}
