source flow/libraries.tcl
read_db $build/2_pdn.odb
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# scan flops
# Every flop becomes its scan twin under the same name, so that the netlist still pairs with the RTL. SDFH has
# QN only, as DFFHQN, so the function stays and the chains invert.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {plain scan} $scan_flop_map {
    if {![string match ${plain}_* $master]} continue
    set name [$inst getName]
    set pins {}
    foreach pin {D CLK QN} {
      dict set pins $pin [net_of $inst $pin]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [string map [list $plain $scan] $master]] $name]
    dict for {pin net} $pins {
      if {$net ne "NULL"} {
        connect $twin $pin $net
      }
    }
    connect $twin SE $scan_en
    lappend flops $twin
  }
}
global_connect
puts "[llength $flops] flops swapped to scan flops"

# first placement, to order the chains by place
global_placement -density $place_density

# clock domain of each flop, traced back through buffers and clock gates to its port
proc clock_port {net} {
  global clock_ports
  set start $net
  if {[info exists clock_ports($start)]} {
    return $clock_ports($start)
  }
  set port ""
  while {$net ne "NULL"} {
    set bterm [$net get1stBTerm]
    if {$bterm ne "NULL"} {
      set port [$bterm getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [net_of $inst CLK]
    } elseif {[string match BUF* $master]} {
      set net [net_of $inst A]
    } else {
      break
    }
  }
  set clock_ports($start) $port
  return $port
}

# Flops whose output only feeds the next flop, through at most three gates that feed nothing else
# (synchronizer stages with their reset gates, pipeline copies), stay next to it in the chain, so that a chain
# never ends on a synchronizer's first stage nor taps it.
proc only_load {net} {
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  lindex $loads 0
}

proc next_stage {flop} {
  set load [only_load [net_of $flop QN]]
  for {set depth 0} {$load ne "" && $depth < 4} {incr depth} {
    set inst [$load getInst]
    if {[dict exists $::flop_set $inst]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $inst : ""}]
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} {
      return ""
    }
    set load [only_load [$output getNet]]
  }
  return ""
}

set flop_set {}
foreach flop $flops {
  dict set flop_set $flop 1
}
set followers {}
set followed {}
foreach flop $flops {
  set next [next_stage $flop]
  if {$next ne "" && ![dict exists $followed $next]} {
    dict set followers $flop $next
    dict set followed $next $flop
  }
}
set units {}
foreach flop $flops {
  if {[dict exists $followed $flop]} continue
  set unit [list $flop]
  while {[dict exists $followers [lindex $unit end]]} {
    lappend unit [dict get $followers [lindex $unit end]]
  }
  set port [clock_port [net_of $flop CLK]]
  set x [[$flop getBBox] xMin]
  set y [[$flop getBBox] yMin]
  lappend units [list $x $y $port $unit]
}

# chains in strips of equal flop count from west to east, each in rows of 5 um that turn at the strip's edges
set total [llength $flops]
set per_chain [expr {double($total) / $scan_chains}]
set units [lsort -integer -index 0 $units]
set chains {}
set chain {}
set count 0
foreach unit $units {
  lappend chain $unit
  incr count [llength [lindex $unit 3]]
  if {$count >= round($per_chain * ([llength $chains] + 1)) && [llength $chains] < $scan_chains - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain
set dbu [$block getDbUnitsPerMicron]
set row_pitch [expr {5 * $dbu}]

proc serpentine {units row_pitch} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {$y / $row_pitch}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $item 2 }
}

# The register file's pclk flops lead their chain, so a chain crosses from pclk to clk at most once, through a
# lockup latch that holds the last pclk bit for half a pclk cycle.
set lockup_master [$db findMaster $lockup_cell]
set lengths {}
set index 0
foreach chain $chains {
  set apb [serpentine [lsearch -all -inline -index 2 -exact $chain pclk] $row_pitch]
  set core [serpentine [lsearch -all -inline -index 2 -not -exact $chain pclk] $row_pitch]
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous ""
  set previous_port ""
  set length 0
  foreach unit [concat $apb $core] {
    set port [lindex $unit 2]
    set first 1
    foreach flop [lindex $unit 3] {
      if {$previous eq ""} {
        set source $scan_in
      } elseif {!$first} {
        set source [net_of $previous QN]
      } elseif {$previous_port eq "pclk" && $port ne "pclk"} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
        set latch_out [odb::dbNet_create $block "scan_lockup_${index}_q"]
        connect $latch D [net_of $previous QN]
        connect $latch CLK [net_of $previous CLK]
        connect $latch Q $latch_out
        set source $latch_out
      } else {
        set source [net_of $previous QN]
      }
      connect $flop SI $source
      set previous $flop
      set first 0
      incr length
    }
    set previous_port $port
  }

  # the chain's last flop takes over the scan output from the tie cell of the netlist
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect [net_of $previous QN]
  if {[$tied getITermCount] == 1 && [$tied getBTermCount] == 0} {
    set tie [[$tied get1stITerm] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  lappend lengths $length
  incr index
}
global_connect
puts "chain lengths $lengths"

# scan enable tree
# The enable reaches every load through buffers grouped by place, level by level from the loads up.
set buffer_master [$db findMaster $scan_buffer]
set loads [lmap iterm [$scan_en getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
set level 0
while {[llength $loads] > $scan_fanout} {
  set keyed {}
  foreach load $loads {
    set box [[$load getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    lappend keyed [list $x $y $load]
  }
  set strips [expr {int(ceil(sqrt(double([llength $keyed]) / $scan_fanout)))}]
  set per_strip [expr {int(ceil(double([llength $keyed]) / $strips))}]
  set keyed [lsort -integer -index 0 $keyed]
  set drivers {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set column [lsort -integer -index 1 [lrange $keyed [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]]
    for {set start 0} {$start < [llength $column]} {incr start $scan_fanout} {
      set group [lrange $column $start [expr {$start + $scan_fanout - 1}]]
      set name scan_en_${level}_[llength $drivers]_$strip
      set buffer [odb::dbInst_create $block $buffer_master buf_$name]
      set net [odb::dbNet_create $block $name]
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item x y load
        $load disconnect
        $load connect $net
        incr sum_x $x
        incr sum_y $y
      }
      connect $buffer Y $net
      connect $buffer A $scan_en
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend drivers [$buffer findITerm A]
    }
  }
  set loads $drivers
  incr level
}
global_connect
puts "scan enable tree of $level levels"

# the cells stay where the first placement left them, for placement to start afresh
write_db $build/3_scan.odb
write_def $build/3_scan.def
write_verilog $build/3_scan.v
