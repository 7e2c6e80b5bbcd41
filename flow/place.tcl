source flow/libraries.tcl
read_db $build/3_scan.odb
read_modes $place_modes
source $platform/setRC.tcl
set_dont_use $dont_use

# Standard cells are a small share of the core next to the macros, so repair may spend area on speed.
set_opt_config -area_per_period $area_per_period -close_reachable 1

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# channel mouths
# Where a data pin channel opens onto the band, its escapes turn into the band beside the way registers,
# and the first global routes overflowed there. Cells are kept sparse in a strip of the band at each mouth.
source flow/channels.tcl
set mouths [channel_mouths $mouth_margin $mouth_depth]
foreach mouth $mouths {
  create_blockage -region [lrange $mouth 0 3] -max_density $mouth_density
}
puts "[llength $mouths] channel mouths kept at $mouth_density% density"

global_placement -timing_driven -routability_driven -density $place_density

# The channel blockages only steer global placement: the taps under them fail the legality check.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_worst_slack -max
report_tns
foreach mode $place_modes {
  report_checks -path_delay max -scenes ${mode}_ss -group_path_count 10 -format end > $build/4_place_${mode}_ends.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/4_place_paths.rpt
report_design_area
write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
