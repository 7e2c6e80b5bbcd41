source [file join [file dirname [info script]] clock_port.tcl]

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc scan_flops {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set inst
  }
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
    # a scan link of an earlier stitching is no load, since the chains are stitched anew
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  lindex $loads 0
}

proc next_stage {flop flop_set} {
  set load [only_load [net_of $flop QN]]
  for {set depth 0} {$load ne "" && $depth < 4} {incr depth} {
    set inst [$load getInst]
    if {[dict exists $flop_set $inst]} {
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

# Units {x y port flops} of flops that stay together, at the place of their first flop
proc scan_units {flops} {
  set flop_set {}
  foreach flop $flops {
    dict set flop_set $flop 1
  }
  set followers {}
  set followed {}
  foreach flop $flops {
    set next [next_stage $flop $flop_set]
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
    set box [$flop getBBox]
    lappend units [list [$box xMin] [$box yMin] [clock_port [net_of $flop CLK]] $unit]
  }
  return $units
}

# Units in order, cut into chains of equal flop count
proc cut_chains {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 3]]
  }
  set per_chain [expr {double($total) / $count}]
  set chains {}
  set chain {}
  set length 0
  foreach unit $units {
    lappend chain $unit
    incr length [llength [lindex $unit 3]]
    if {$length >= round($per_chain * ([llength $chains] + 1)) && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  return $chains
}

# The net that a scan input port drives, past its port buffer if placement gave it one
proc scan_in_net {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
  return $net
}

proc drive_scan_out {index net} {
  set block [ord::get_db_block]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  set driver [$old getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && [$old getITermCount] == 1} {
    connect [$driver getInst] A $net
    return
  }
  $scan_out disconnect
  $scan_out connect $net
  if {[$old getITermCount] == 1 && [$old getBTermCount] == 0} {
    set tie [[$old get1stITerm] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

# Connects each chain {units in order} from its scan input to its scan output. The register file's pclk flops
# lead a chain, and where a chain passes from pclk to clk flops a lockup latch holds the last pclk bit for
# half a cycle.
proc stitch_chains {chains} {
  global lockup_cell
  set block [ord::get_db_block]
  set lockup_master [[ord::get_db] findMaster $lockup_cell]
  set lengths {}
  set index 0
  foreach chain $chains {
    set previous ""
    set previous_port ""
    set length 0
    foreach unit $chain {
      set port [lindex $unit 2]
      set first 1
      foreach flop [lindex $unit 3] {
        if {$previous eq ""} {
          set source [scan_in_net $index]
        } elseif {$first && $previous_port eq "pclk" && $port ne "pclk"} {
          set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
          set latch_out [odb::dbNet_create $block "scan_lockup_${index}_q"]
          connect $latch D [net_of $previous QN]
          connect $latch CLK [net_of $previous CLK]
          connect $latch Q $latch_out
          $latch setLocation {*}[$previous getLocation]
          $latch setPlacementStatus PLACED
          set source $latch_out
        } else {
          set source [net_of $previous QN]
        }
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $source
        set previous $flop
        set first 0
        incr length
      }
      set previous_port $port
    }
    drive_scan_out $index [net_of $previous QN]
    lappend lengths $length
    incr index
  }
  global_connect
  return $lengths
}
