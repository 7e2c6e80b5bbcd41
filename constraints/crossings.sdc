set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] 0 [get_ports presetn]
# Each raw reset feeds only its own two-flop synchronizer, which asserts and releases the domain's reset.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $core_period
set_false_path -hold -from [get_ports {rst_n presetn}]

proc domain_pins {pins clock} {
  set domain {}
  foreach cell [all_registers -clock $clock] {
    dict set domain [get_full_name $cell] 1
  }
  set found {}
  foreach pin $pins {
    if {[dict exists $domain [get_full_name [get_cells -of_objects $pin]]]} {
      lappend found $pin
    }
  }
  return $found
}
set first_stages [get_pins *.u_sync_*.stage*/D]

# Single bits into two-flop synchronizers (command request, acknowledge, enable and reset state) must reach the
# first stage within one core period, so that no change waits a cycle longer than the handshake expects.
foreach {launch capture} {pclk clk clk pclk} {
  set inputs [domain_pins $first_stages $capture]
  set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to $inputs $core_period
  set_false_path -hold -from [get_clocks $launch] -to $inputs
}

# The command code is held while its request is high, and the core takes it only once the synchronized request
# is seen, two clk edges after it changed, so it needs only the bound of the synchronizer inputs.
set command [get_cells u_regfile.command*]
set_max_delay -ignore_clock_latency -from $command -to [get_clocks clk] $core_period
set_false_path -hold -from $command -to [get_clocks clk]

# The snapshot copies change only while a snapshot command is pending, and the register file reads them only
# after its synchronized acknowledge, so the words need only the same bound.
set snapshot [get_cells u_command.*_copy*]
set_max_delay -ignore_clock_latency -from $snapshot -to [get_clocks pclk] $core_period
set_false_path -hold -from $snapshot -to [get_clocks pclk]

# The way disable word is held while its request is high, and the core loads it only two clk edges after the
# synchronized request rises, so it needs only the same bound.
set way_disable [get_cells u_regfile.way_disable*]
set_max_delay -ignore_clock_latency -from $way_disable -to [get_clocks clk] $core_period
set_false_path -hold -from $way_disable -to [get_clocks clk]

# The way mask changes only while a way disable write holds the bus, at least two pclk periods before the write
# completes, or while both domains are in reset. The register file reads it, and merges it with a write's
# strobed bytes, only in a later access, so one pclk period bounds it.
set way_mask [get_cells u_command.way_mask*]
set_max_delay -ignore_clock_latency -from $way_mask -to [get_clocks pclk] $apb_period
set_false_path -hold -from $way_mask -to [get_clocks pclk]
