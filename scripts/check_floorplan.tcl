set failures 0
set results {}

proc result {pass name figure} {
  global failures results
  if {!$pass} {
    incr failures
  }
  set line [format "%s %s: %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure]
  lappend results $line
  puts $line
}

# Any error below fails the check with its message, since a check that can't run must not pass.
proc stop {message} {
  puts "FAIL floorplan check: $message"
  exit 2
}

proc input_file {variable} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
  set path $::env($variable)
  if {![file readable $path] || [file size $path] == 0} {
    stop "$variable: cannot read $path"
  }
  return $path
}

proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 3] {; }][expr {[llength $items] > 4 ? "; ..." : ""}])"
}

proc microns {dbu} {
  expr {$dbu / double($::dbu)}
}

proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc rect_of {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set layout_def [input_file DEF]
set scan_def [input_file SCAN_DEF]
set settings_file [input_file SETTINGS]
set platform [file normalize [input_file PLATFORM_DIR]]

# flow settings
# The settings are read in a plain interpreter, so that nothing in them can change this session.
set settings [interp create]
if {[catch {$settings eval [list source $settings_file]} message]} {
  stop "cannot read $settings_file: $message"
}
proc setting {name} {
  if {[catch {$::settings eval [list set $name]} value]} {
    stop "$::settings_file does not set $name"
  }
  return $value
}

# kit and layouts
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach lef [concat [setting cell_lefs] [setting macro_lefs]] {
  lappend lefs [file join $platform lef [file tail $lef]]
}
foreach lef $lefs {
  if {![file readable $lef]} {
    stop "cannot read $lef"
  }
  read_lef $lef
}
if {[catch {read_def $layout_def} message]} {
  stop "cannot read $layout_def: $message"
}
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  stop "$layout_def holds no placed design"
}
set dbu [$block getDbUnitsPerMicron]

set scan_db [odb::dbDatabase_create]
foreach lef $lefs {
  odb::read_lef $scan_db $lef
}
set scan_chip [odb::read_def [$scan_db getTech] $scan_def]
if {$scan_chip eq "NULL" || [$scan_chip getBlock] eq "NULL"} {
  stop "cannot read $scan_def"
}
set scan_block [$scan_chip getBlock]

# outline
# The die must be the outline frozen in the settings, so that no netlist change can move it.
lassign [rect_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [rect_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [microns [expr {$die_x1 - $die_x0}]]
set die_height [microns [expr {$die_y1 - $die_y0}]]
set core_width [microns [expr {$core_x1 - $core_x0}]]
set core_height [microns [expr {$core_y1 - $core_y0}]]
if {$core_width <= 0 || $core_height <= 0} {
  stop "$layout_def has no rows"
}
set frozen [list [setting die_width] [setting die_height]]
set margins [lmap edge [list [expr {$core_x0 - $die_x0}] [expr {$core_y0 - $die_y0}] [expr {$die_x1 - $core_x1}] [expr {$die_y1 - $core_y1}]] { microns $edge }]
set outline_ok [expr {abs($die_width - [lindex $frozen 0]) < 0.001 && abs($die_height - [lindex $frozen 1]) < 0.001}]
foreach margin $margins {
  if {abs($margin - [setting core_margin]) >= 0.001} {
    set outline_ok 0
  }
}
result $outline_ok "outline" \
  [format "die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um, margins %s um; frozen die %.3f x %.3f um, margin %s um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height [join $margins { }] \
    {*}$frozen [setting core_margin]]

# utilization before placement buffering
# Measured on the scan layout, which holds the scan flops, clock gates, taps, scan enable buffers and
# lockup latches, and none of the buffers that placement adds. The outline is rounded to whole rows
# and sites, and the floorplan counts taps by estimate, so the figure lands within half a point.
set utilization_target [setting core_utilization]
set same_core [expr {[rect_of [$scan_block getCoreArea]] eq [list $core_x0 $core_y0 $core_x1 $core_y1]}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
result [expr {abs($utilization - 0.62) <= 0.005 && $utilization_target == 0.62 && $same_core}] "utilization" \
  [format "%.2f%% (cells %.0f, taps %.0f, macros %.0f um2 over %.0f um2), settings %.2f, target 62 +-0.5%%%s" \
    [expr {100 * $utilization}] $cell_area $tap_area $macro_area $core_area $utilization_target \
    [expr {$same_core ? "" : ", but the scan layout has another core"}]]

# macros
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set grid [$tech getManufacturingGrid]
if {![$tech hasManufacturingGrid] || $grid <= 0} {
  stop "the technology has no manufacturing grid"
}
set outside {}
set off_grid {}
set unplaced {}
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend outside [$macro getName]
  }
  foreach coordinate [list $x0 $y0 $x1 $y1] {
    if {$coordinate % $grid} {
      lappend off_grid [$macro getName]
      break
    }
  }
  if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$macro getName]
  }
}
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    if {[boxes_overlap [box_of [lindex $macros $i]] [box_of [lindex $macros $j]]]} {
      lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
result [expr {[llength $macros] == 48}] "macro count" "[llength $macros], expected 48"
result [expr {[llength $outside] == 0 && [llength $unplaced] == 0}] "macros inside the core" \
  "[llength $outside] outside, [llength $unplaced] unplaced[examples [concat $outside $unplaced]]"
result [expr {[llength $off_grid] == 0}] "macros on the manufacturing grid" \
  [format "%d off the %.3f um grid%s" [llength $off_grid] [microns $grid] [examples $off_grid]]
result [expr {[llength $overlaps] == 0}] "macro overlap" "[llength $overlaps] overlapping pairs[examples $overlaps]"

# halos
# A macro without a halo of its own keeps the distance by which the floorplan cut the rows around it.
set default_halo [expr {round([setting macro_halo] * $dbu)}]
set keepouts {}
set smallest_halo ""
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  set halo [$macro getHalo]
  if {$halo eq "NULL"} {
    set halo_box [list $default_halo $default_halo $default_halo $default_halo]
  } else {
    set halo_box [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  foreach side $halo_box {
    if {$smallest_halo eq "" || $side < $smallest_halo} {
      set smallest_halo $side
    }
  }
  lassign $halo_box left bottom right top
  lappend keepouts [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]] $macro
}
set intruders {}
foreach cell $cells {
  if {[$cell getPlacementStatus] eq "NONE"} {
    lappend intruders "[$cell getName] (unplaced)"
    continue
  }
  set box [box_of $cell]
  foreach {keepout macro} $keepouts {
    if {[boxes_overlap $box $keepout]} {
      lappend intruders "[$cell getName] at [$macro getName]"
    }
  }
}
result [expr {[llength $intruders] == 0 && $smallest_halo > 0}] "macro halos free of cells" \
  [format "%d cells in halos of at least %.3f um%s" [llength $intruders] [microns $smallest_halo] [examples $intruders]]

# orientation and pin channels
# Macro pins are on the west face, so a pair stands as MY on the west and R0 on the east, pins facing the
# channel between them.
set rotated {}
set unpaired {}
set facing_away {}
set channels {}
foreach macro $macros {
  set orientation [$macro getOrient]
  if {$orientation ni {R0 MY}} {
    lappend rotated "[$macro getName] $orientation"
    continue
  }
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getMTerm] eq "NULL" || [llength [[$iterm getMTerm] getMPins]] == 0} continue
    lassign [box_of $iterm] px0 py0 px1 py1
    lappend pin_x [expr {($px0 + $px1) / 2}]
  }
  lassign [box_of $macro] x0 y0 x1 y1
  set middle [expr {($x0 + $x1) / 2}]
  set west_pins [llength [lmap x $pin_x { expr {$x < $middle ? 1 : [continue]} }]]
  set east_pins [expr {[llength $pin_x] - $west_pins}]
  if {$orientation eq "R0" && $east_pins > 0 || $orientation eq "MY" && $west_pins > 0} {
    lappend facing_away [$macro getName]
  }
  if {$orientation ne "MY"} continue
  set partner ""
  foreach other $macros {
    if {[$other getOrient] ne "R0" || [$other getMaster] ne [$macro getMaster]} continue
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {$oy0 != $y0 || $ox0 <= $x1} continue
    if {$partner eq "" || $ox0 < [lindex [box_of $partner] 0]} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    lappend unpaired [$macro getName]
    continue
  }
  set channel [list $x1 $y0 [lindex [box_of $partner] 0] $y1]
  foreach other $macros {
    if {$other ne $macro && $other ne $partner && [boxes_overlap [box_of $other] $channel]} {
      lappend unpaired "[$macro getName] (channel blocked)"
      break
    }
  }
  dict incr channels [format %.2f [microns [expr {[lindex $channel 2] - $x1}]]]
}
set r0_count [llength [lmap macro $macros { expr {[$macro getOrient] eq "R0" ? 1 : [continue]} }]]
set my_count [expr {[llength $macros] - $r0_count - [llength $rotated]}]
if {$r0_count != $my_count} {
  lappend unpaired "$my_count MY against $r0_count R0"
}
result [expr {[llength $rotated] == 0}] "macro orientation" \
  "[llength $rotated] rotated, $my_count MY, $r0_count R0[examples $rotated]"
result [expr {[llength $unpaired] == 0 && [llength $facing_away] == 0}] "macro pin channels" \
  "[dict size $channels] channel widths (um: count) [join [lmap {width count} $channels { string cat $width ": " $count }] {, }],\
 [llength $unpaired] unpaired, [llength $facing_away] with pins away from the channel[examples [concat $unpaired $facing_away]]"

# pin sides
set side_rules {
  north {lkp_* fill_* inv_*}
  south {dlv_*}
  west {apb_* scan_* clk rst_n pclk presetn}
}
lassign [rect_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# The west pins stand at the band, between the south row's top and the north rows' bottom.
set data_master ""
foreach macro $macros {
  set master [$macro getMaster]
  if {$data_master eq "" || [$master getWidth] * [$master getHeight] > [$data_master getWidth] * [$data_master getHeight]} {
    set data_master $master
  }
}
set band_y0 $core_y0
set band_y1 $core_y1
set core_middle [expr {($core_y0 + $core_y1) / 2}]
foreach macro $macros {
  if {[$macro getMaster] ne $data_master} continue
  lassign [box_of $macro] x0 y0 x1 y1
  if {$y1 < $core_middle && $y1 > $band_y0} {
    set band_y0 $y1
  }
  if {$y0 > $core_middle && $y0 < $band_y1} {
    set band_y1 $y0
  }
}

set wrong_side {}
set no_rule {}
set unplaced_pins {}
set off_band {}
set high_pins {}
set top_signal_level [[$tech findLayer M7] getRoutingLevel]
set side_counts {north 0 south 0 west 0 east 0}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $side_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$expected eq ""} {
    lappend no_rule $name
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend unplaced_pins $name
    continue
  }
  foreach bpin $bpins {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      lappend unplaced_pins $name
    }
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_signal_level || $level == 0} {
        lappend high_pins "$name [[$box getTechLayer] getName]"
      }
      set sides {}
      if {[$box xMin] <= $die_x0} { lappend sides west }
      if {[$box xMax] >= $die_x1} { lappend sides east }
      if {[$box yMin] <= $die_y0} { lappend sides south }
      if {[$box yMax] >= $die_y1} { lappend sides north }
      if {[llength $sides] != 1} {
        lappend wrong_side "$name on [expr {[llength $sides] ? [join $sides /] : {no edge}}]"
        continue
      }
      dict incr side_counts [lindex $sides 0]
      if {$expected ne "" && [lindex $sides 0] ne $expected} {
        lappend wrong_side "$name on [lindex $sides 0]"
      }
      if {[lindex $sides 0] eq "west" && ([$box yMin] < $band_y0 || [$box yMax] > $band_y1)} {
        lappend off_band $name
      }
    }
  }
}
set faults [concat $wrong_side $no_rule $unplaced_pins $off_band]
result [expr {[llength $faults] == 0 && $signal_pins > 0}] "pin sides" \
  [format "north %d, south %d, west %d, east %d; %d on a wrong side, %d without a rule, %d unplaced, %d west pins off the band (%.1f to %.1f um)%s" \
    [dict get $side_counts north] [dict get $side_counts south] [dict get $side_counts west] [dict get $side_counts east] \
    [llength $wrong_side] [llength $no_rule] [llength $unplaced_pins] [llength $off_band] \
    [microns $band_y0] [microns $band_y1] [examples $faults]]

# macro clock gates
# Each macro clock pin is traced back through buffers to its clock gate, which must stand in the band at the
# trunk's leaves, so that an idle cache stops the branch up the pin channel too.
set gate_names {}
set ungated {}
set gates_off_band {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    set gate ""
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set gate $inst
        break
      }
      if {![regexp {^(BUF|HB)} $master]} break
      set net [[$inst findITerm A] getNet]
    }
    set pin "[$macro getName]/[[$iterm getMTerm] getName]"
    if {$gate eq ""} {
      lappend ungated $pin
      continue
    }
    dict set gate_names [$gate getName] 1
    lassign [box_of $gate] x0 y0 x1 y1
    if {$y0 < $band_y0 || $y1 > $band_y1} {
      lappend gates_off_band "[$gate getName] at y [format %.1f [microns $y0]]"
    }
  }
}
result [expr {[llength $ungated] == 0 && [dict size $gate_names] == 60 && [llength $gates_off_band] == 0}] \
  "macro clock gates" [format "%d gates, %d macro clock pins without a gate, %d gates off the band (%.1f to %.1f um)%s" \
    [dict size $gate_names] [llength $ungated] [llength $gates_off_band] [microns $band_y0] [microns $band_y1] \
    [examples [concat $ungated $gates_off_band]]]

# routing layers
proc top_layer {range} {
  if {![regexp {^M(\d+)-M(\d+)$} $range -> bottom top]} {
    stop "cannot read the layer range '$range' in $::settings_file"
  }
  return $top
}
set layer_faults {}
foreach name {signal_layers clock_layers pin_layer_horizontal pin_layer_vertical} {
  set value [setting $name]
  set top [expr {[string match *-* $value] ? [top_layer $value] : [string trimleft $value M]}]
  if {![string is integer -strict $top]} {
    stop "cannot read $name '$value' in $settings_file"
  }
  if {$top > 7} {
    lappend layer_faults "$name $value"
  }
}

# A routed layout lists its signal wires in NETS; M8 and M9 may only carry the supply in SPECIALNETS.
set channel [open $layout_def]
set in_nets 0
set routed_lines 0
set high_wires 0
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW|FIXED|COVER) +M(\d+)} $line -> kind level]} {
    incr routed_lines
    if {$level > 7 || [regexp {\mVIA(78|89|9)} $line]} {
      incr high_wires
    }
  }
}
close $channel
result [expr {[llength $layer_faults] == 0 && [llength $high_pins] == 0 && $high_wires == 0}] "routing layers" \
  "signal [setting signal_layers], clock [setting clock_layers] in settings; [llength $high_pins] signal pins above M7;\
 $high_wires of $routed_lines signal wire segments above M7[examples [concat $layer_faults $high_pins]]"

# scan
# A chain is traced from scan_in[i] through buffers, inverters and lockup latches to each scan flop's SI,
# and on from that flop's output, until it reaches scan_out[i].
proc master_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master findMTerm SI] ne "NULL"} {
    return flop
  }
  if {[regexp {^(CK)?INV} $name]} {
    return inverter
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[string match DLL* $name] || [string match DHL* $name]} {
    return latch
  }
  if {[string match ICG* $name]} {
    return gate
  }
  return logic
}

proc kind_of {inst} {
  global kinds
  set master [$inst getMaster]
  if {![info exists kinds($master)]} {
    set kinds($master) [master_kind $master]
  }
  return $kinds($master)
}

# clock tracing shared with the scan stitching of the flow
source [file join [file dirname [info script]] .. flow clock_port.tcl]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# SI pins and scan outputs reached from a net, with the inversions, latches and logic cells on the way;
# logic is passed only where the second argument allows it
proc scan_loads {net allow_logic} {
  set found {}
  set queue [list [list $net 0 0 "" 0]]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions latches through buffers
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions $latches $through $buffers]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [kind_of $inst]
      set next_inversions $inversions
      set next_latches $latches
      set next_through $through
      set next_buffers $buffers
      switch $kind {
        flop {
          if {$pin eq "SI"} {
            lappend found [list flop $inst $inversions $latches $through $buffers]
          }
          continue
        }
        inverter {
          incr next_inversions
          incr next_buffers
        }
        buffer {
          incr next_buffers
        }
        latch {
          if {$pin ne "D"} continue
          incr next_latches
        }
        logic {
          if {[llength $through] >= $allow_logic} continue
          lappend next_through "[$inst getName] ([[$inst getMaster] getName])"
        }
        default {
          continue
        }
      }
      set out [output_net $inst]
      if {$out eq "NULL" || [dict exists $seen $out]} continue
      dict set seen $out 1
      lappend queue [list $out $next_inversions $next_latches $next_through $next_buffers]
    }
  }
  return $found
}

set chain_count [setting scan_chains]
# the synchronizer wrappers name their first flop stage
set first_stage_pattern *.stage
set scan_flops {}
foreach inst [$block getInsts] {
  if {[kind_of $inst] eq "flop"} {
    dict set scan_flops $inst 0
  }
}
set lengths {}
set chain_faults {}
set chain_rows {}
set link_buffers 0
set buffered_inputs 0
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_faults "chain $index has no scan_in or scan_out port"
    lappend lengths 0
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  set latches 0
  set crossings 0
  set domain ""
  set first ""
  set last ""
  set ended 0
  while {1} {
    set loads [scan_loads $net 0]
    if {[llength $loads] == 0} {
      set loads [scan_loads $net 3]
    }
    if {[llength $loads] != 1} {
      set names [lmap load $loads { expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1]} }]
      lappend chain_faults "chain $index breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]: [llength $loads] loads[examples $names]"
      break
    }
    lassign [lindex $loads 0] kind target step_inversions step_latches through step_buffers
    incr link_buffers $step_buffers
    if {$kind eq "flop" && $step_buffers > 0} {
      incr buffered_inputs
    }
    incr inversions $step_inversions
    incr latches $step_latches
    if {[llength $through]} {
      lappend chain_faults "chain $index reaches [expr {$kind eq "flop" ? [$target getName] : $target}] through logic [join $through {, }]"
    }
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        lappend chain_faults "chain $index ends at $target"
      } elseif {$step_latches > 0} {
        lappend chain_faults "chain $index has a latch before its scan output"
      }
      set ended 1
      break
    }
    if {[dict get $scan_flops $target] > 0} {
      lappend chain_faults "chain $index reaches [$target getName] a second time"
      break
    }
    dict incr scan_flops $target
    incr length
    if {$first eq ""} {
      set first $target
    }
    set flop_domain [clock_port [net_of $target CLK]]
    if {$flop_domain eq ""} {
      lappend chain_faults "[$target getName] has no clock from a port"
    }
    if {$domain ne "" && $flop_domain ne $domain} {
      incr crossings
      if {$step_latches == 0} {
        lappend chain_faults "chain $index passes from $domain to $flop_domain without a lockup latch at [$target getName]"
      }
    }
    set domain $flop_domain
    set last $target
    set net NULL
    foreach iterm [$target getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] eq "QN"} {
          incr inversions
        }
        break
      }
    }
    if {$net eq "NULL"} {
      lappend chain_faults "chain $index breaks at [$target getName]: output unconnected"
      break
    }
  }
  if {$ended && $crossings > 1} {
    lappend chain_faults "chain $index crosses clock domains $crossings times"
  }
  if {$ended && $last ne ""} {
    set register [regsub {\$.*$} [$last getName] ""]
    set register [regsub {\[[0-9]+\]$} $register ""]
    if {[string match $first_stage_pattern $register]} {
      lappend chain_faults "chain $index ends on synchronizer first stage [$last getName]"
    }
  }
  if {!$ended} {
    set length 0
  }
  lappend lengths $length
  lappend chain_rows [list $index $length [expr {$inversions % 2}] $latches $crossings \
    [expr {$first eq "" ? "-" : [$first getName]}] [expr {$last eq "" ? "-" : [$last getName]}]]
}
set unchained 0
set multiple 0
dict for {flop count} $scan_flops {
  if {$count == 0} {
    incr unchained
  } elseif {$count > 1} {
    incr multiple
  }
}
set complete [llength [lmap length $lengths { expr {$length > 0 ? 1 : [continue]} }]]
result [expr {$chain_count == 16 && $complete == 16 && [llength $chain_faults] == 0}] "scan chains" \
  "$complete of $chain_count traced from scan_in to scan_out (settings $chain_count, target 16), [llength $chain_faults] faults[examples $chain_faults]"
foreach fault $chain_faults {
  puts "  $fault"
}
puts "scan links: $link_buffers buffers and inverters, $buffered_inputs scan inputs behind one or more"
result [expr {$unchained == 0 && $multiple == 0 && [dict size $scan_flops] > 0}] "scan flops on one chain" \
  "[dict size $scan_flops] scan flops, $unchained on no chain, $multiple on more than one"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
result [expr {$shortest > 0 && $spread <= 5.0}] "scan chain balance" \
  [format "lengths %d to %d, longest %.2f%% over shortest, limit 5%%" $shortest $longest $spread]
set ends_on_first [llength [lsearch -all $chain_faults "*synchronizer first stage*"]]
result [expr {$ends_on_first == 0 && $complete == $chain_count}] "scan chain ends" \
  "$ends_on_first of $complete traced chains end on a synchronizer's first stage (registers matching $first_stage_pattern),\
 [expr {$chain_count - $complete}] chains not traced"

# scan enable
# scan_en reaches the SE pin of every scan flop and clock gate through buffers and pairs of inverters.
set scan_en [$block findBTerm scan_en]
set reached {}
set inverted_enable 0
if {$scan_en ne "NULL" && [$scan_en getNet] ne "NULL"} {
  set queue [list [list [$scan_en getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set kind [kind_of $inst]
      if {$kind in {buffer inverter}} {
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend queue [list $out [expr {($inversions + ($kind eq "inverter")) % 2}]]
        }
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        if {$inversions} {
          incr inverted_enable
        } else {
          dict set reached $inst 1
        }
      }
    }
  }
}
set missing 0
set gates 0
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  if {$kind ni {flop gate}} continue
  if {$kind eq "gate"} {
    incr gates
  }
  if {![dict exists $reached $inst]} {
    incr missing
  }
}
result [expr {$missing == 0 && $inverted_enable == 0 && $gates > 0}] "scan enable" \
  "[dict size $reached] SE pins reached from scan_en ($gates clock gates), $missing scan flops or clock gates not reached, $inverted_enable inverted"

# chain table for the shift simulation
if {[info exists ::env(SCAN_REPORT)]} {
  set report [open $::env(SCAN_REPORT) w]
  puts $report "chain\tlength\tinverted\tlatches\tcrossings\tfirst\tlast"
  foreach row $chain_rows {
    puts $report [join $row \t]
  }
  close $report
}

puts [format "%d checks, %d failed" [llength $results] $failures]
exit [expr {$failures > 0}]
