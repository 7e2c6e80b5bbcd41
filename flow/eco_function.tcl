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

# A threshold swap keeps the cell's outline and pins, so it counts as no change to the wires.
proc placement_of {inst} {
  list [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation] [$inst getOrient]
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

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [placement_of $inst] [signal_nets $inst]]
  }
  return $states
}

# the pins of each signal net, with the master and place of their cells
proc net_states {} {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [placement_of $inst]]
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

# Every net whose pins, or whose cells' masters or places, changed since the given states loses its wires, to
# be routed again. The cells added, changed and removed are counted as well.
proc destroy_changed_wires {cells nets label} {
  set block [ord::get_db_block]
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr added
      continue
    }
    if {[dict get $cells $name] ne [list [placement_of $inst] [signal_nets $inst]]} {
      incr changed
    }
    dict unset cells $name
  }
  set destroyed 0
  dict for {name pins} [net_states] {
    if {[dict exists $nets $name] && [dict get $nets $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "function eco cells, $label: $added added, $changed with other nets or places,\
    [dict size $cells] removed, wires of $destroyed nets destroyed"
}

# The incremental global route routes only nets without wires, around the wires of every other net.
proc route_globally {report limit label} {
  file delete $report
  global_route -end_incremental -congestion_report_file $report
  check_overflow $report $limit $label
}

# Base cells keep their masters and places: repair sizes and buffers only the new logic and the nets it
# reaches, and legalization moves only new cells.
proc hold_base_cells {hold} {
  global before
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setDoNotTouch $hold
      if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
        $inst setPlacementStatus [expr {$hold ? "LOCKED" : "PLACED"}]
      }
    }
  }
}

# The new scan links miss hold by up to 40 ps at FF. Hold repair may use the kit's delay cells, which give
# that delay in less area than buffers.
proc free_hold_cells {} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

proc bar_hold_cells {} {
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

# Nets that the change leaves as they were are held out of the design repair.
proc hold_unchanged_nets {nets hold} {
  set held 0
  dict for {name pins} [net_states] {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} continue
    [[ord::get_db_block] findNet $name] setDoNotTouch $hold
    incr held
  }
  puts "nets unchanged since the base, [expr {$hold ? "held" : "freed"}]: $held"
}

# Each base net's slack at its driver, on the extracted wires of the base, decides below whether its new loads
# need a buffer of their own.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set driver_slack [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL"} continue
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  dict set driver_slack [$net getName] [get_property $pin slack_max]
}

# cells of the base
remove_fillers
set before [cell_states]
set before_nets [net_states]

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
# unit takes that flop's scan enable net and scan input, so no chain gains a domain crossing.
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

# the item of {x y item} places nearest to x and y, the first of equals
proc nearest {places x y} {
  set found ""
  set best ""
  foreach place $places {
    lassign $place place_x place_y item
    set distance [expr {abs($place_x - $x) + abs($place_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found $item
    }
  }
  return $found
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
  set free_hosts {}
  foreach candidate $hosts {
    lassign $candidate host_x host_y host_port inst
    if {$host_port ne $port || [dict exists $taken $inst]} continue
    lappend free_hosts [list $host_x $host_y $inst]
  }
  set host [nearest $free_hosts $x $y]
  if {$host eq ""} {
    error "no chain host of clock $port for [lmap flop $flops { $flop getName }]"
  }
  dict set taken $host 1
  set enable [net_of $host SE]
  set source [net_of $host SI]
  foreach flop $flops {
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

# Clock leaves for the new flops
# The ungated leaves that the hosts hang on lie far from the fill's logic, up to 230 um, which broke the clock
# slew limit. New flops within 40 um of each other share a leaf buffer of their own at their centre, fed from
# the parent net of the nearest ungated leaf buffer of their clock.
proc ungated_leaf_buffers {port} {
  set buffers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp "^clknet_leaf_\[0-9\]+_${port}\$" [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend buffers [$driver getInst]
    }
  }
  return $buffers
}

set dbu [$block getDbUnitsPerMicron]
set leaf_groups [dict create]
foreach flop $scan_twins {
  set port [clock_port [net_of $flop CLK]]
  lassign [$flop getLocation] x y
  set key "$port [expr {int($x / (40 * $dbu))}] [expr {int($y / (40 * $dbu))}]"
  dict lappend leaf_groups $key $flop
}
set leaf_buffers 0
dict for {key flops} $leaf_groups {
  set port [lindex $key 0]
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $flops]}]
  set y [expr {$sum_y / [llength $flops]}]
  set nearest [nearest [lmap buffer [ungated_leaf_buffers $port] { list {*}[$buffer getLocation] $buffer }] $x $y]
  if {$nearest eq ""} {
    error "no ungated leaf buffer of clock $port"
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "eco_clock_leaf_$leaf_buffers"]
  set leaf [odb::dbNet_create $block "eco_clock_leaf_net_$leaf_buffers"]
  $leaf setSigType CLOCK
  connect $buffer A [net_of $nearest A]
  connect $buffer Y $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach flop $flops {
    [$flop findITerm CLK] disconnect
    connect $flop CLK $leaf
  }
  incr leaf_buffers
}
global_connect
puts "clock: $leaf_buffers leaf buffers for the new flops"

# legal places for the new cells
hold_base_cells 1
detailed_placement

# Gates that the netlist change hangs on a base net load its base paths, some of them the L3 paths. Such a net
# gets one buffer ahead of its new loads, unless its base paths had 60 ps or more to spare. The timing repair
# below buffers any such net that then falls short. A new load cost some base nets up to 80 ps, most of them
# driven by registers, but a limit of 100 ps gave no better slack for 134 more cells. The buffer is placed
# beside the new loads, so the base net still carries the wire to it (run record 21).
set isolation_slack 60
set isolated 0
set direct 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $before [[$driver getInst] getName]]} continue
  set new_loads {}
  set base_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![dict exists $before [$inst getName]]} {
      if {[[$iterm getMTerm] getName] ni {SI SE CLK}} {
        lappend new_loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    } else {
      incr base_loads
    }
  }
  if {![llength $new_loads] || !$base_loads} continue
  if {[dict exists $driver_slack [$net getName]] && [dict get $driver_slack [$net getName]] >= $isolation_slack} {
    incr direct
    continue
  }
  insert_buffer -load_pins $new_loads -buffer_cell BUFx2_ASAP7_75t_R -buffer_name eco_isolation \
    -net_name eco_isolation_net
  incr isolated
}
puts "netlist change: $isolated base nets buffered ahead of their new loads, $direct loaded directly"

# New loads on an input port's net move behind the port's own buffer, which sign-off asks of every port.
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set port_buffer ""
  set new_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $before [$inst getName]]} {
      lappend new_loads $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set port_buffer $inst
    }
  }
  if {![llength $new_loads]} continue
  if {$port_buffer eq ""} {
    error "new loads on port [$bterm getName], which has no buffer"
  }
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect [[$port_buffer getFirstOutput] getNet]
  }
  incr moved [llength $new_loads]
}
puts "netlist change: $moved new loads moved behind port buffers"
detailed_placement
check_placement

# global routes of the new nets, and the constraints read again, since their exceptions name new registers
destroy_changed_wires $before $before_nets "netlist change"
global_route -end_incremental
foreach mode $tree_modes {
  read_sdc -mode $mode constraints/uopc_$mode.sdc
}

# The new nets' slew, load and fanout are repaired on global routes first. Setup and hold wait for the
# detailed routes, because global-route estimates read the base's paths up to 65 ps worse than extraction.
# Nets that the change left as they were keep their wires. Their global-route estimates read some long base
# nets over the slew limit that their extracted wires meet, so they are left out of this repair.
set states [cell_states]
set nets [net_states]
global_route -start_incremental
estimate_parasitics -global_routing
report_scenes "netlist change"
hold_unchanged_nets $before_nets 1
repair_design
hold_unchanged_nets $before_nets 0
detailed_placement
check_placement
destroy_changed_wires $states $nets "design repair"
# The first route counts the overflow of edges beside the kept wires, which the detailed router clears: 55
# tracks after the netlist change routed with no marker (run record 19).
route_globally $build/6_eco_grt_congestion.rpt 60 "after the netlist change"
hold_base_cells 0
route_detail 6_eco_first
write_db $build/6_eco_first.odb
report_scenes "first route"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/6_eco_first_paths.rpt

# timing repair on the extracted wires
hold_base_cells 1
remove_fillers
set states [cell_states]
set nets [net_states]
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
free_hold_cells
repair_timing -hold -hold_margin 0
bar_hold_cells

# Repair may not size base cells, but a cell may change its threshold in place, with the same outline, pins
# and wires. Base cells on paths left negative go back to SLVT, a round at a time.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set vt_swaps 0
for {set round 0} {$round < 5} {incr round} {
  set swapped_now 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> kind]} continue
      if {[string match ICG* $kind] || [get_lib_cells -quiet */${kind}_ASAP7_75t_SL] eq ""} continue
      replace_cell $cell ${kind}_ASAP7_75t_SL
      incr swapped_now
    }
  }
  incr vt_swaps $swapped_now
  if {!$swapped_now} break
}
puts "function eco: $vt_swaps cells on negative paths swapped to SLVT"

# The first repair stops at the worst endpoint, and while that is a base path that it may not size, new cells on
# paths behind it stay as they are. The swaps clear the base paths, so the new cells get a second repair.
hold_base_cells 1
repair_timing -setup -setup_margin $route_setup_margin
free_hold_cells
repair_timing -hold -hold_margin 0
bar_hold_cells
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
detailed_placement
check_placement
destroy_changed_wires $states $nets "timing repair"
# The overflow after the repair stands on the same edges as in the ECO of run record 20, beside the new
# logic's cluster near x 138 um and on kept base wires near x 182 um, where 7 tracks routed with no marker.
set repair_overflow_limit 20
route_globally $build/6_eco_congestion.rpt $repair_overflow_limit "after the timing repair"
hold_base_cells 0

route_detail 6_eco

# Every cell that the ECO added carries the prefix eco, so that the frozen check can name them as one group.
# Fill cells and the new registers keep their names.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] || [string match eco* $name] || [string match FILLER* $name]
      || [string match DECAP* $name] || [[$inst getMaster] findMTerm SI] ne "NULL"} continue
  $inst rename "eco_$name"
  incr renamed
}
puts "function eco: $renamed added cells renamed"

# A register paired with the base's by its signal keeps the base flop and takes the patched netlist's name,
# whose type suffix tells the equivalence check how the register resets.
set paired 0
set channel [open $build/eco_netlist_pairs.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line " "] base_name patched_name
  set inst [$block findInst $base_name]
  if {$inst eq "NULL"} {
    error "no register $base_name to rename"
  }
  $inst rename $patched_name
  incr paired
}
close $channel
puts "function eco: $paired registers paired by signal renamed"

report_scenes "eco"
source flow/macro_clock.tcl
report_macro_clock $build/6_eco_macro_clock.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/6_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 > $build/6_eco_hold_paths.rpt
report_design_area
write_db $build/6_eco.odb
write_def $build/6_eco.def
