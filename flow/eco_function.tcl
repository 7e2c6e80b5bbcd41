set stage_corners {ss ff}
source flow/libraries.tcl
set base $::env(BASE_BUILD)
read_db $base/6_eco.odb
set ::clock_tree_built 1
read_modes $tree_modes
source $platform/setRC.tcl
set_dont_use $dont_use
set_opt_config -area_per_period $area_per_period -close_reachable 1

source flow/routing.tcl
source flow/stitch.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc placement_of {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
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

# cells of the base
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [placement_of $inst] [signal_nets $inst]]
}

# patched netlist
# The netlist change keeps every base cell that still serves, pairs registers by name, and brings the gates
# of the changed registers' input cones, placed beside their loads but not yet legal.
set_route_layers
global_route -start_incremental
set eco_netlist $build/eco_netlist.v
source tools/netlist_change.tcl

set new_cells {}
set new_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  lappend new_cells $inst
  if {[[$inst getMaster] getType] eq "CORE" && [string match DFF* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
puts "netlist change: [llength $new_cells] cells added, [llength $new_flops] of them flops"

# scan flops for the new registers
set scan_en [[$block findBTerm scan_en] getNet]
set scan_twins {}
foreach inst $new_flops {
  set master [[$inst getMaster] getName]
  set twin_master ""
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_* $master]} {
      set twin_master [string map [list $plain $scan] $master]
    }
  }
  if {$twin_master eq ""} {
    error "no scan twin for $master of [$inst getName]"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set pins {}
  foreach pin {D CLK QN} {
    dict set pins $pin [net_of $inst $pin]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $twin_master] $name]
  dict for {pin net} $pins {
    connect $twin $pin $net
  }
  $twin setLocation {*}$location
  $twin setPlacementStatus PLACED
  lappend scan_twins $twin
}

# Each unit of new flops (a synchronizer's stages stay together) enters the chain just ahead of the nearest
# base flop of its clock that hangs on a leaf of the ungated tree and follows a flop of the same clock. The
# unit takes that flop's clock leaf, scan enable net and scan input, so no chain gains a domain crossing.
proc leaf_port {net} {
  if {$net eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_(p?clk)$} [$net getName] -> port]} {
    return ""
  }
  return $port
}

proc chain_source {flop} {
  set net [net_of $flop SI]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set net [net_of $inst A]
      continue
    }
    return $inst
  }
  return ""
}

set hosts {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set port [leaf_port [net_of $inst CLK]]
  set source [chain_source $inst]
  if {$port eq "" || $source eq "" || [[$source getMaster] findMTerm SI] eq "NULL"
      || [leaf_port [net_of $source CLK]] ne $port} continue
  set box [$inst getBBox]
  lappend hosts [list [$box xMin] [$box yMin] $port $inst]
}

set stitched 0
set taken {}
foreach unit [scan_units $scan_twins] {
  lassign $unit x y port flops
  set host ""
  set best ""
  foreach candidate $hosts {
    lassign $candidate host_x host_y host_port inst
    if {$host_port ne $port || [dict exists $taken $inst]} continue
    set distance [expr {abs($host_x - $x) + abs($host_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set host $inst
    }
  }
  if {$host eq ""} {
    error "no chain host of clock $port for [lmap flop $flops { $flop getName }]"
  }
  dict set taken $host 1
  set leaf [net_of $host CLK]
  set enable [net_of $host SE]
  set source [net_of $host SI]
  foreach flop $flops {
    [$flop findITerm CLK] disconnect
    connect $flop CLK $leaf
    connect $flop SE $enable
    connect $flop SI $source
    set source [net_of $flop QN]
  }
  [$host findITerm SI] disconnect
  connect $host SI $source
  incr stitched [llength $flops]
}
global_connect
puts "scan: $stitched new flops stitched"

# legal places for the new cells, every base cell held where it is
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement

# Repair sizes and buffers only the new logic and the nets it reaches: no base cell may change.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    set_dont_touch [get_cells -quiet [$inst getName]]
  }
}
estimate_parasitics -global_routing
report_scenes "netlist change"
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Every net on a cell that was added, changed or removed loses its wires and is routed again.
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [placement_of $inst]
            || [lindex [dict get $before $name] 1] ne [signal_nets $inst]} {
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
puts "function eco cells: $added added, $changed with other nets or places, [dict size $before] removed, wires of $destroyed nets destroyed"

file delete $build/6_eco_congestion.rpt
global_route -end_incremental -congestion_report_file $build/6_eco_congestion.rpt
check_overflow $build/6_eco_congestion.rpt $eco_overflow_limit "after the function eco"

route_detail 6_eco

report_scenes "function eco"
source flow/macro_clock.tcl
report_macro_clock $build/6_eco_macro_clock.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/6_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 > $build/6_eco_hold_paths.rpt
report_design_area
write_db $build/6_eco.odb
write_def $build/6_eco.def
