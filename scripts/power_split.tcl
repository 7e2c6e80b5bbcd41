# Standard-cell power of the window by part of the clock tree, and leakage by threshold type.
# The tree is traced from each clock port through buffers, inverters and clock gates to its sinks. A tree
# cell belongs to the macro clock tree when only macro clock pins lie below it, to the leaves of the free
# clock when only ungated flops do, and to a gated branch when a gate above it drives flops. The rest of
# the clk tree is its trunk, and the pclk tree and its flops stand apart.

proc tree_sinks {net gate domain} {
  global tree_part
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    # the database escapes brackets in names, the timer does not
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend kinds macro
    } elseif {[string match ICG* $master]} {
      set below [tree_sinks [[$inst findITerm GCLK] getNet] $name $domain]
      set part [expr {$below eq "macro" ? "macro" : "gated"}]
      set tree_part($name) $part
      foreach child [array names tree_part] {
        if {$tree_part($child) eq "below $name"} {
          set tree_part($child) $part
        }
      }
      lappend kinds [expr {$below eq "macro" ? "macro" : "gate"}]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set below [tree_sinks [[$inst getFirstOutput] getNet] $gate $domain]
      if {$gate ne ""} {
        set tree_part($name) "below $gate"
      } elseif {$domain eq "pclk"} {
        set tree_part($name) pclk
      } elseif {$below eq "macro"} {
        set tree_part($name) macro
      } elseif {$below eq "free"} {
        set tree_part($name) free
      } else {
        set tree_part($name) trunk
      }
      lappend kinds {*}$below
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
      if {$gate ne ""} {
        set tree_part($name) "below $gate"
        lappend kinds gate
      } else {
        set tree_part($name) [expr {$domain eq "pclk" ? "pclk" : "free"}]
        lappend kinds free
      }
    } else {
      error "clock net [$net getName] reaches $name ($master), which is no tree cell or sink"
    }
  }
  return [lsort -unique $kinds]
}

proc report_power_split {window corner} {
  global tree_part
  array unset tree_part
  set block [ord::get_db_block]
  foreach port {clk pclk} {
    tree_sinks [[$block findBTerm $port] getNet] "" $port
  }

  set scene [sta::cmd_scene]
  set parts {macro gated free trunk pclk logic}
  foreach part $parts {
    set dynamic($part) 0.0
    set cells($part) 0
  }
  foreach vt {L R SL} {
    set leakage($vt) 0.0
  }
  set total 0.0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^fake} $master]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
      error "cell [get_full_name $cell] ($master) has no threshold type in its name"
    }
    lassign [sta::instance_power $cell $scene] internal switching leak
    set name [get_full_name $cell]
    set part [expr {[info exists tree_part($name)] ? $tree_part($name) : "logic"}]
    if {$part eq "logic" && [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} $master]} {
      error "$name ($master) is not reached from a clock port"
    }
    set dynamic($part) [expr {$dynamic($part) + $internal + $switching}]
    incr cells($part)
    set leakage($vt) [expr {$leakage($vt) + $leak}]
    set total [expr {$total + $internal + $switching + $leak}]
  }

  set names {
    macro "macro clock tree (gates and buffers to the macro clock pins)"
    gated "gated branches (gates, buffers and flops below them)"
    free "free-clock flops and their leaf buffers"
    trunk "clk trunk"
    pclk "pclk tree and flops"
    logic "other logic"
  }
  foreach part $parts {
    puts [format "power split %s %s: %-8s %8.4f mW dynamic, %6d cells, %s" $corner $window $part \
      [expr {1000.0 * $dynamic($part)}] $cells($part) [dict get $names $part]]
  }
  foreach vt {L R SL} {
    puts [format "power split %s %s: leak_%-3s %8.4f mW leakage" $corner $window $vt [expr {1000.0 * $leakage($vt)}]]
  }
  puts [format "power split %s %s: total    %8.4f mW" $corner $window [expr {1000.0 * $total}]]
  return $total
}
