set stage_corners {ss ff}
source flow/libraries.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_modes $tree_modes
source $platform/setRC.tcl
set_dont_use $dont_use
set_opt_config -area_per_period $area_per_period -close_reachable 1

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

# global route
# No cell pin lies on M5 to M7, and over the macros M6 is the only horizontal layer while the pin channels
# leave on M5 and M7, so these layers keep a smaller reserve than M2 to M4.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $build/6_grt_congestion.rpt
estimate_parasitics -global_routing
report_scenes "global route"

# repair on global routes
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement

# Detailed routing starts only from a global route whose overflow stays within the limit.
file delete $build/6_grt_congestion.rpt
global_route -verbose -congestion_report_file $build/6_grt_congestion.rpt
estimate_parasitics -global_routing
report_scenes "repaired global route"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/6_grt_paths.rpt
report_checks -path_delay min -group_path_count 5 > $build/6_grt_hold_paths.rpt
write_db $build/6_grt.odb
set overflow 0
if {[file exists $build/6_grt_congestion.rpt]} {
  set congestion [open $build/6_grt_congestion.rpt]
  foreach {match tracks} [regexp -all -inline {congestion:([0-9]+)} [read $congestion]] {
    incr overflow $tracks
  }
  close $congestion
}
puts "global route overflow after repair: $overflow tracks"
if {$overflow > $route_overflow_limit} {
  error "global route overflows by $overflow tracks after repair, detailed routing not started"
}

# detailed route
detailed_route -output_drc $build/6_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
check_antennas -report_file $build/6_route_antenna.rpt

# fill
filler_placement $fill_cells
global_connect
check_placement

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes "routed"
source flow/macro_clock.tcl
report_macro_clock $build/6_route_macro_clock.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/6_route_paths.rpt
report_checks -path_delay min -group_path_count 5 > $build/6_route_hold_paths.rpt
report_design_area
write_db $build/6_route.odb
write_def $build/6_route.def
