proc report_scenes {label} {
  global tree_modes stage_corners
  foreach mode $tree_modes {
    foreach corner $stage_corners {
      set scene ${mode}_$corner
      puts [format "%s %s: setup %.1f hold %.1f" $label $scene [sta::worst_slack -scene $scene -max] [sta::worst_slack -scene $scene -min]]
    }
  }
  report_tns
}

proc set_route_layers {} {
  global signal_layers clock_layers route_adjustments
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Detailed routing starts only from a global route whose overflow, summed from the congestion report, stays
# within the limit.
proc check_overflow {report limit label} {
  set overflow 0
  if {[file exists $report]} {
    set congestion [open $report]
    foreach {match tracks} [regexp -all -inline {congestion:([0-9]+)} [read $congestion]] {
      incr overflow $tracks
    }
    close $congestion
  }
  puts "global route overflow $label: $overflow tracks"
  if {$overflow > $limit} {
    error "global route overflows by $overflow tracks $label, detailed routing not started"
  }
}

# detailed route, antennas, fill and extraction, with reports named after the stage
proc route_detail {stage} {
  global build route_time_limit fill_cells platform tree_modes
  detailed_route -output_drc $build/${stage}_drc.rpt -droute_time_limit $route_time_limit -verbose 1
  check_antennas -report_file $build/${stage}_antenna.rpt

  filler_placement $fill_cells
  global_connect
  check_placement

  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

  # The port budgets count from the register nearest the mean clock arrival, which the constraints choose as
  # they are read. Read before the extraction, they chose one on the tree without wires, 10 ps early at SS.
  foreach mode $tree_modes {
    read_sdc -mode $mode constraints/uopc_$mode.sdc
  }
}
