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

# macro clock gates at the trunk's leaves
# Each macro clock gate is moved into the band below its macro's pin channel, at the depth of the
# way-register gates. The branch below the gate then carries the wire up the channel, so an idle cache
# stops it too. A tag or length macro stands in the band, so its gates stand beside its pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_ly [$core yMin]
set band_uy [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set band_ly [expr {max($band_ly, [$box yMax])}]
  } else {
    set band_uy [expr {min($band_uy, [$box yMin])}]
  }
}
set inset [expr {round(($macro_halo + 0.5) * $dbu)}]
# The gates stand just beyond the sparse strip at the channel's mouth, where the escapes turn into the band.
set mouth [expr {round($mouth_depth * $dbu)}]
set macro_gates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set pin ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  if {$pin eq ""} continue
  set macro [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set outward [expr {$pin_x < ([$macro xMin] + [$macro xMax]) / 2 ? -1 : 1}]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set x [expr {$pin_x + $outward * $inset - ($outward < 0 ? $width : 0)}]
  if {[$macro yMin] >= $band_uy} {
    set y [expr {$band_uy - $inset - $mouth - $height}]
  } elseif {[$macro yMax] <= $band_ly} {
    set y [expr {$band_ly + $inset + $mouth}]
  } else {
    set y [expr {$pin_y - 2 * $height}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend macro_gates $gate
}

# Legalized there, the gates are held: later placement steps and the tree builder would pull them back
# towards the pins.
detailed_placement
foreach gate $macro_gates {
  $gate setPlacementStatus FIRM
}
puts "[llength $macro_gates] macro clock gates placed in the band and held"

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
