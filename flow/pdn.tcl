source flow/libraries.tcl
read_db $build/1_floorplan.odb
source $platform/setRC.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, band straps and the mesh; M9 carries the block pins
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $band_strap_width -pitch $band_strap_pitch -offset [expr {$band_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Small stacks from M5 to the mesh keep most M6 and M7 tracks free beside them, and the cut pitch keeps the
# V6 cuts of the stack at the deck's spacing.
add_pdn_connect -grid core -layers {M5 M8} -max_rows 2 -max_columns 2 -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the M5 straps run on over the macros and tap their M4 supply pins
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $build/2_pdn_failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_pdn.odb
write_def $build/2_pdn.def
