source flow/libraries.tcl
read_db $build/1_floorplan.odb
source $platform/setRC.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The band straps stop where the grid of the tag and length macros begins. An end under an M8 strap gets
# a partial stack there, which breaks the M5 rules, so the mesh is shifted to put every such end in a gap.
set block [ord::get_db_block]
set core_ly [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set band_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeregfile_64x64 fakeram7_64x28}} continue
  set box [$inst getBBox]
  lappend band_edges [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] \
    [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]
}
set band_edges [lsort -real -unique $band_edges]
set mesh_offset [expr {fmod([lindex $band_edges 0] - $core_ly - $mesh_pitch / 4, $mesh_pitch / 2) + $mesh_pitch / 2}]
foreach edge $band_edges {
  set from_gap [expr {fmod($edge - $core_ly - $mesh_offset - $mesh_pitch / 4 + 10 * $mesh_pitch, $mesh_pitch / 2)}]
  set from_gap [expr {min($from_gap, $mesh_pitch / 2 - $from_gap)}]
  if {$from_gap > ($mesh_pitch / 2 - $mesh_width) / 2 - 0.05} {
    error "band strap end at y $edge lies within 0.05 um of an M8 strap"
  }
}

# rails, band straps and the mesh; M9 carries the block pins
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $band_strap_width -pitch $band_strap_pitch -offset [expr {$band_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $top_mesh_pitch -offset [expr {$top_mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Small stacks from M5 to the mesh keep most M6 and M7 tracks free beside them, and the cut pitch keeps the
# V6 cuts of the stack at the deck's spacing. The band straps carry little current, so their stacks are one
# cut tall and block fewer M6 tracks where the pin channels open into the band.
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 2 -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The tag and length macros draw several milliamperes each on a small face, so they get straps of their own,
# denser and wider than the band's, each stacked to every M8 strap that crosses it.
define_pdn_grid -name band_macros -macro -cells {fakeregfile_64x64 fakeram7_64x28} -voltage_domains CORE \
  -halo $macro_halo
add_pdn_stripe -grid band_macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid band_macros -layers {M4 M5}
add_pdn_connect -grid band_macros -layers {M5 M8} -max_rows 2 -max_columns 2 -cut_pitch {0.34 0.08}

# the band straps run on over the data macros and tap their M4 supply pins
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $build/2_pdn_failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_pdn.odb
write_def $build/2_pdn.def
