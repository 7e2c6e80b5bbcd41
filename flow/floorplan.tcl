source flow/libraries.tcl

read_verilog $::env(NETLIST)
link_design uopc
read_sdc $constraints
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  global dbu
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

proc size_of {master} {
  global dbu
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# core
# The outline is the frozen one. Cell area is counted with flops at the size of their scan twins, for the
# utilization that the log reports.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_* [$master getName]]} {
      set master [$db findMaster [string map [list $plain $scan] [$master getName]]]
    }
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
}
foreach lib [$db getLibs] {
  if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} {
    lassign [size_of $found] site_width row_height
  }
}
set tap_area [area_of [$db findMaster $tap_cell]]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$die_width - $core_margin}]
set core_uy [expr {$die_height - $core_margin}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
foreach {size step} [list $core_lx $site_width $core_width $site_width $core_ly $row_height $core_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "outline $die_width x $die_height with margin $core_margin is off the site grid"
  }
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros by field and way
set data_macros {}
set tag_macros {}
set length_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {![regexp {way[^0-9]*([0-9]+)} $name -> way]} {
    error "no way index in macro name $name"
  }
  switch [$master getName] {
    fakeram7_64x256 {
      if {![regexp {data_?([01])} $name -> field]} {
        error "no data field in macro name $name"
      }
      dict set data_macros $field $way $inst
      lassign [size_of $master] data_width data_height
    }
    fakeregfile_64x64 {
      dict set tag_macros $way $inst
      lassign [size_of $master] tag_width tag_height
    }
    fakeram7_64x28 {
      dict set length_macros $way $inst
      lassign [size_of $master] length_width length_height
    }
  }
}
foreach {kind macros} [list data0 [dict get $data_macros 0] data1 [dict get $data_macros 1] tag $tag_macros length $length_macros] {
  if {[dict size $macros] != 12} {
    error "found [dict size $macros] $kind macros, not 12"
  }
}

# Every pin is on the west face, so the left macro of a pair is mirrored and both face one pin channel.
proc place_pair {left right x y width channel} {
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$right getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
}

# data rows
# Ways 0 to 3 and 4 to 7 stand along the north edge and 8 to 11 along the south edge. Each row is ordered by
# field: data 0 in the west half, data 1 in the east half, pairs back to back.
set pair_width [expr {2 * $data_width + $data_channel + $macro_gap}]
set north_y [expr {$core_uy - $data_height - $macro_gap}]
set row_y [list $north_y [expr {$north_y - $data_height - $macro_gap}] $core_ly]
set channels {}
foreach row {0 1 2} {
  set y [lindex $row_y $row]
  foreach pair {0 1} {
    set left [expr {4 * $row + 2 * $pair}]
    set right [expr {$left + 1}]
    set west_x [expr {$core_lx + $pair * $pair_width}]
    set east_x [expr {$core_ux - (2 - $pair) * $pair_width + $macro_gap}]
    place_pair [dict get $data_macros 0 $left] [dict get $data_macros 0 $right] $west_x $y $data_width $data_channel
    place_pair [dict get $data_macros 1 $left] [dict get $data_macros 1 $right] $east_x $y $data_width $data_channel
    lappend channels [list [expr {$west_x + $data_width}] $y] [list [expr {$east_x + $data_width}] $y]
  }
}

# tag and length pairs at the middle of the band, ways 0 to 5 west of the centre and 6 to 11 east of it
set band_ly [expr {$core_ly + $data_height + $macro_halo}]
set band_uy [expr {[lindex $row_y 1] - $macro_halo}]
set band_mid [expr {($band_ly + $band_uy) / 2}]
set center_x [expr {($core_lx + $core_ux) / 2}]
set tag_pair_width [expr {2 * $tag_width + $tag_channel + $macro_gap}]
set length_pair_width [expr {2 * $length_width + $length_channel}]
set cluster_width [expr {3 * $tag_pair_width + $cluster_gap + $length_pair_width}]
set tag_y [expr {round(($band_mid - $tag_height / 2) / $row_height) * $row_height}]
set length_y [expr {round(($band_mid - (3 * $length_height + 2 * $length_stack_gap) / 2) / $row_height) * $row_height}]
foreach side {west east} {
  for {set pair 0} {$pair < 3} {incr pair} {
    set left [expr {($side eq "west" ? 0 : 6) + 2 * $pair}]
    set right [expr {$left + 1}]
    if {$side eq "west"} {
      set x [expr {$center_x - $band_center_gap / 2 - (3 - $pair) * $tag_pair_width}]
      set length_x [expr {$center_x - $band_center_gap / 2 - $cluster_width}]
    } else {
      set x [expr {$center_x + $band_center_gap / 2 + $pair * $tag_pair_width}]
      set length_x [expr {$center_x + $band_center_gap / 2 + $cluster_width - $length_pair_width}]
    }
    set x [expr {round($x / $site_width) * $site_width}]
    set length_x [expr {round($length_x / $site_width) * $site_width}]
    place_pair [dict get $tag_macros $left] [dict get $tag_macros $right] $x $tag_y $tag_width $tag_channel
    place_pair [dict get $length_macros $left] [dict get $length_macros $right] $length_x \
      [expr {$length_y + $pair * ($length_height + $length_stack_gap)}] $length_width $length_channel
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# The tag and length channels are too narrow for tapped rows, so their macros get halos that close them.
set cluster_halo [ord::microns_to_dbu [expr {$tag_channel / 2 + $macro_gap}]]
foreach inst [concat [dict values $tag_macros] [dict values $length_macros]] {
  odb::dbBox_create $inst $cluster_halo $cluster_halo $cluster_halo $cluster_halo
}

# The data pin channels carry the escapes of up to four macros each, so global placement keeps them sparse.
foreach channel $channels {
  lassign $channel x y
  create_blockage -region [list $x $y [expr {$x + $data_channel}] [expr {$y + $data_height}]] -max_density $channel_density
}

# rows around the macros, taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# The pins are fixed at freeze: each takes the shape that the pin placer gave it on the frozen netlist, with
# fetch and decode ports north, rename ports south, and control, test, clocks and resets west at the band.
# flow/pins.txt holds those shapes, and a netlist changed since keeps them.
set pins_file [open flow/pins.txt]
set placed_pins 0
foreach line [split [read $pins_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name layer x_min y_min x_max y_max
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of flow/pins.txt is not a port of the netlist"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus PLACED
  incr placed_pins
}
close $pins_file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no shape in flow/pins.txt"
  }
}
puts "$placed_pins pins placed from flow/pins.txt"

set placed_area [expr {$cell_area + $macro_area}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set placed_area [expr {$placed_area + $tap_area}]
  }
}
puts [format "core %.3f x %.3f um, utilization %.1f%% (cells with scan %.0f um2, macros %.0f um2, taps)" \
  $core_width $core_height [expr {100 * $placed_area / ($core_width * $core_height)}] $cell_area $macro_area]

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
