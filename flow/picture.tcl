source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# The supply mesh would hide the cells; this session is never saved.
if {![info exists ::env(SHOW_GRID)]} {
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      $net destroySWires
    }
  }
}
if {[info exists ::env(HEATMAP)]} {
  gui::set_display_controls "Heat Maps/$::env(HEATMAP)" visible true
}
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}] $::env(IMAGE)
