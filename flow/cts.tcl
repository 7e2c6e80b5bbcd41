set stage_corners {ss ff}
source flow/libraries.tcl
read_db $build/4_place.odb
read_modes $tree_modes
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_opt_config -area_per_period $area_per_period -close_reachable 1

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# macro clock buffers
# Each macro clock pin gets its own clock buffer beside it, at the top of the pin channel, so that the pin is
# a sink of its gate's branch behind a short wire. A bare wire from the band to a pin up to 95 um away
# would break the clock slew limit and skew the macros' 50 ps hold.
set clock_net [[$block findBTerm clk] getNet]
set pin_buffer [$db findMaster $macro_clock_buffer]
set macro_pins 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]
  set gated 0
  foreach iterm [$inst getITerms] {
    set gated_net [$iterm getNet]
    if {$gated_net eq "NULL" || ![$iterm isInputSignal]} continue
    if {$gated_net eq $clock_net} {
      error "clock pin [[$iterm getMTerm] getName] of macro [$inst getName] is not behind a clock gate"
    }
    set driver [$gated_net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set pin [[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block $pin_buffer clock_pin_buffer_${name}_$pin]
    set net [odb::dbNet_create $block clock_pin_${name}_$pin]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $net
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [$inst getBBox]
    set outward [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
    set x [expr {$pin_x + $outward * round(($macro_halo + 0.5) * $dbu) - ($outward < 0 ? [$pin_buffer getWidth] : 0)}]
    set y [expr {$pin_y - [$pin_buffer getHeight]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    incr gated
    incr macro_pins
  }
  if {$gated == 0} {
    error "macro [$inst getName] has no clock pin behind a gate"
  }
}
global_connect
puts "$macro_pins macro clock pins behind [llength [get_cells clock_pin_buffer_*]] clock buffers"
detailed_placement

# clock trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size
set_propagated_clock [all_clocks]

# scan chains along the tree
# The chains were stitched by place before the tree existed, and each link between flops on different
# leaves needed hold buffers for the skew between them. They are stitched again in the order of the leaves,
# so that neighbours in a chain share a leaf wherever they can. Leaves are taken in columns that turn at the
# core's edges, pclk leaves first, and the flops of a leaf from nearest to nearest.
source flow/stitch.tcl
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set latch_out [net_of $inst Q]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $latch_out
  }
}
set leaves [dict create]
foreach unit [scan_units [scan_flops]] {
  set leaf [net_of [lindex $unit 3 0] CLK]
  dict lappend leaves [list [lindex $unit 2] $leaf] $unit
}
set column_width [expr {round($scan_column_width * $dbu)}]
set keyed {}
dict for {key units} $leaves {
  set sum_x 0
  set sum_y 0
  foreach unit $units {
    incr sum_x [lindex $unit 0]
    incr sum_y [lindex $unit 1]
  }
  set x [expr {$sum_x / [llength $units]}]
  set y [expr {$sum_y / [llength $units]}]
  set column [expr {$x / $column_width}]
  lappend keyed [list [expr {[lindex $key 0] eq "pclk" ? 0 : 1}] $column [expr {$column % 2 ? -$y : $y}] $units]
}
set ordered {}
set here_x 0
set here_y 0
foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
  set left [lindex $item 3]
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set position 0
    foreach unit $left {
      set distance [expr {abs([lindex $unit 0] - $here_x) + abs([lindex $unit 1] - $here_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set unit [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend ordered $unit
    set here_x [[[lindex $unit 3 end] getBBox] xMin]
    set here_y [[[lindex $unit 3 end] getBBox] yMin]
  }
}
set lengths [stitch_chains [cut_chains $ordered $scan_chains]]

# Buffers and inverter pairs that drove only the old links. The lockup latches' outputs went with the latches,
# so a repair inverter pair behind one is left with a floating input and goes as well.
set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
  set dangling {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    set out [$inst getFirstOutput]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    if {[$net getSigType] eq "SIGNAL" && [$net getBTermCount] == 0 && [$net getITermCount] == 1} {
      lappend dangling $inst
    }
  }
  if {![llength $dangling]} break
  foreach inst $dangling {
    set out [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
}
puts "scan chains stitched along [dict size $leaves] clock leaves: lengths $lengths, $removed buffers and inverters removed"

# Port budgets count from the mean arrival at the registers, so the constraints are read again on the tree.
set ::clock_tree_built 1
foreach mode $tree_modes {
  read_sdc -mode $mode constraints/uopc_$mode.sdc
}
detailed_placement

# repair at both corners
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
foreach mode $tree_modes {
  foreach corner $stage_corners {
    puts "scene ${mode}_$corner: setup [format %.1f [sta::worst_slack -scene ${mode}_$corner -max]] hold [format %.1f [sta::worst_slack -scene ${mode}_$corner -min]]"
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew > $build/5_cts_skew.rpt
set latency [open $build/5_cts_latency.rpt w]
foreach corner $stage_corners {
  with_output_to_variable text {report_clock_latency -scenes func_$corner}
  puts $latency "func_$corner\n$text"
}
close $latency

source flow/macro_clock.tcl
report_macro_clock $build/5_cts_macro_clock.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $build/5_cts_hold_paths.rpt
report_design_area
write_db $build/5_cts.odb
write_def $build/5_cts.def
