set stage_corners {ss ff}
source flow/libraries.tcl
read_db $build/6_route.odb
set ::clock_tree_built 1
read_modes $tree_modes
source $platform/setRC.tcl
set_dont_use $dont_use
set_opt_config -area_per_period $area_per_period -close_reachable 1

source flow/routing.tcl

# Every mode holds scan_en by case analysis, so no slew reaches its tree and earlier repairs passed it by.
# The repair and the slew check run with the level taken off, and timing is reported with it put back.
proc free_scan_enable {} {
  global tree_modes scan_enable_levels
  foreach mode $tree_modes {
    set_mode $mode
    set level [sta::pin_case_logic_value [sta::find_pin scan_en]]
    if {$level ne "X"} {
      dict set scan_enable_levels $mode $level
    }
    unset_case_analysis [get_ports scan_en]
  }
}

proc hold_scan_enable {} {
  global scan_enable_levels
  dict for {mode level} $scan_enable_levels {
    set_mode $mode
    set_case_analysis $level [get_ports scan_en]
  }
}

# A swap to another threshold keeps the cell's outline and pins, so it counts as no change to the wires.
proc instance_state {inst} {
  list [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation] [$inst getOrient]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# worst slew and pins over the limit at the slow corner of each mode
proc check_slew {label path} {
  global tree_modes
  set report [open $path w]
  foreach mode $tree_modes {
    set scene ${mode}_ss
    with_output_to_variable worst {report_check_types -max_slew -scenes $scene -digits 1}
    with_output_to_variable violators {report_check_types -max_slew -violators -scenes $scene -digits 1}
    if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $worst -> pin limit slew]} {
      error "no slew check at $scene"
    }
    set over [regexp -all -line {\(VIOLATED\)$} $violators]
    puts [format "%s slew %s: worst %.1f ps at %s, limit %.1f ps, %d pins over" $label $scene $slew $pin $limit $over]
    puts $report "$scene\n$worst\n$violators"
  }
  close $report
}

set block [ord::get_db_block]
set scan_enable_levels [dict create]

# slew before the change
free_scan_enable
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
check_slew "routed" $build/6_eco_routed_slew.rpt

# cells before the change
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [instance_state $inst] [signal_nets $inst]]
}

# repair on global routes
set_route_layers
global_route -start_incremental
estimate_parasitics -global_routing

# Global-route estimates read the worst slews on the enable tree about 12 % below the extracted ones, so
# the repair keeps a fifth of each limit in hand.
repair_design -slew_margin 20
hold_scan_enable

# Timing repair can rebuild the logic at an output and take its port buffer into the new gates, so every port
# whose own cell is no longer a buffer or an inverter gets a buffer again.
proc is_buffer {iterm} {
  string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
  set name [$bterm getName]
  if {$name in {clk pclk}} continue
  set cells [$net getITerms]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set cells [lmap iterm $cells { if {![$iterm isOutputSignal]} continue; set iterm }]
  }
  if {![llength $cells] || [llength [lmap iterm $cells { if {[is_buffer $iterm]} continue; set iterm }]] == 0} continue
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
  incr port_buffers
}
puts "port buffers restored: $port_buffers"

# Cells that the repair left alone are locked while the placer legalises, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [instance_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Every net on a cell that was added, resized, moved or removed loses its wires and is routed again.
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [instance_state $inst]} {
    incr changed
  } else {
    dict unset before $name
    continue
  }
  foreach net [signal_nets $inst] {
    dict set touched $net 1
  }
  dict unset before $name
}
dict for {name state} $before {
  foreach net [lindex $state 1] {
    dict set touched $net 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco cells: $added added, $changed resized or moved, [dict size $before] removed, wires of $destroyed nets destroyed"

# incremental global route
file delete $build/6_eco_congestion.rpt
global_route -end_incremental -congestion_report_file $build/6_eco_congestion.rpt
check_overflow $build/6_eco_congestion.rpt $eco_overflow_limit "after the eco"

route_detail 6_eco

# threshold swap by slack
# Leakage is a third of the idle standard-cell power, and most of it is in SLVT cells. On the extracted wires,
# each SLVT cell whose outputs keep more than the swap slack moves to RVT, and each that keeps less but more
# than the lower swap slack moves to LVT, which leaks about a sixth as much as SLVT at SS. A swap keeps the
# cell's outline, pins and wires. Swaps on a path left under the setup margin, or at a pin over its slew
# limit, are taken back. The repair's own power recovery was tried here first and took all its changes back.
proc swap_threshold {cell from to} {
  replace_cell $cell [regsub "_ASAP7_75t_${from}\$" [get_property $cell ref_name] "_ASAP7_75t_$to"]
}

proc take_back {cell} {
  global swapped
  set name [get_full_name $cell]
  if {![dict exists $swapped $name]} {
    return 0
  }
  swap_threshold $cell [dict get $swapped $name] SL
  dict unset swapped $name
  return 1
}

set swapped [dict create]
foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
  if {[string match {[FDT][IEA][LCP]*} [get_property $cell ref_name]]} continue
  set slack {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && ($slack eq "" || $pin_slack < $slack)} {
      set slack $pin_slack
    }
  }
  if {$slack eq ""} continue
  if {$slack > $vt_swap_slack} {
    swap_threshold $cell SL R
    dict set swapped [get_full_name $cell] R
  } elseif {$slack > $vt_swap_low_slack} {
    swap_threshold $cell SL L
    dict set swapped [get_full_name $cell] L
  }
}
set tried [dict size $swapped]
for {set round 0} {$round < 10} {incr round} {
  set reverted 0
  foreach path [find_timing_paths -path_delay max -slack_max $vt_swap_keep_slack -group_path_count 10000] {
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      # a path under the setup margin takes back every swap on it, one under the keep slack its LVT swaps
      if {$slack < $eco_setup_margin || ([dict exists $swapped $name] && [dict get $swapped $name] eq "L")} {
        incr reverted [take_back $cell]
      }
    }
  }
  foreach name [dict keys $swapped] {
    set cell [get_cells $name]
    set slew 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output]] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    if {$slew > $vt_swap_max_slew} {
      incr reverted [take_back $cell]
    }
  }
  if {!$reverted} break
}
set to_lvt [llength [lsearch -all [dict values $swapped] L]]
puts "threshold swaps: $tried tried, [dict size $swapped] kept, [expr {[dict size $swapped] - $to_lvt}] to RVT and $to_lvt to LVT"
report_scenes "eco"
source flow/macro_clock.tcl
report_macro_clock $build/6_eco_macro_clock.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/6_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 > $build/6_eco_hold_paths.rpt
free_scan_enable
check_slew "eco" $build/6_eco_slew.rpt
report_design_area
write_db $build/6_eco.odb
write_def $build/6_eco.def
