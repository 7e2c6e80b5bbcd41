proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

# clock domain of each flop, traced back through buffers, inverters and clock gates to its port
proc clock_port {net} {
  global clock_ports
  set start $net
  if {[info exists clock_ports($start)]} {
    return $clock_ports($start)
  }
  set port ""
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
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
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set net [net_of $inst A]
    } else {
      break
    }
  }
  set clock_ports($start) $port
  return $port
}
