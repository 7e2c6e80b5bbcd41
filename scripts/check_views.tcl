set failures 0
set checks 0

proc result {pass name figure} {
  global failures checks
  incr checks
  if {!$pass} {
    incr failures
  }
  puts [format "%s %s: %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure]
}

# Any error below fails the check with its message, since a check that can't run must not pass.
proc stop {message} {
  puts "FAIL views check: $message"
  exit 2
}

source [file join [file dirname [info script]] timing_procs.tcl]

proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 3] {; }][expr {[llength $items] > 4 ? "; ..." : ""}])"
}

# The top must neither pass a path that fails nor repair one that passes, so a model's port slack may read at
# most 2 ps better and 25 ps worse than flat timing of the layout.
set model_optimism 2.0
set model_pessimism 25.0

foreach variable {VIEWS DEF SETTINGS PLATFORM_DIR WORK CORNER FLAT} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}
set views $::env(VIEWS)
set work $::env(WORK)
file mkdir $work
set corner $::env(CORNER)

# flow settings, read in a plain interpreter so that nothing in them can change this session
set settings [interp create]
if {[catch {$settings eval [list source [input_file $::env(SETTINGS)]]} message]} {
  stop "cannot read $::env(SETTINGS): $message"
}
set platform [file normalize $::env(PLATFORM_DIR)]
set tech_lef [file join $platform lef [file tail [$settings eval {set tech_lef}]]]
if {[catch {$settings eval [list set corner_libs($corner)]} corner_libs]} {
  stop "the settings name no Liberty for the corner $corner"
}
set kit_libs {}
foreach lib $corner_libs {
  if {![string match fake* [file tail $lib]]} {
    lappend kit_libs [file join $platform lib NLDM [file tail $lib]]
  }
}

# die of the final layout
set def [open [input_file $::env(DEF)]]
set def_units ""
set die ""
while {[gets $def line] >= 0} {
  if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> def_units]} {
    continue
  }
  if {[regexp {^\s*DIEAREA\s} $line]} {
    if {![regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;\s*$} $line -> x0 y0 x1 y1]} {
      stop "unparsed DIEAREA in $::env(DEF): $line"
    }
    set die [list $x0 $y0 $x1 $y1]
    break
  }
}
close $def
if {$def_units eq "" || $die eq ""} {
  stop "$::env(DEF) gives no UNITS or DIEAREA ahead of its components"
}
lassign $die x0 y0 x1 y1
set die_width [expr {($x1 - $x0) / double($def_units)}]
set die_height [expr {($y1 - $y0) / double($def_units)}]

# abstract, read beside the technology as a library
read_lef [input_file $tech_lef]
if {[catch {read_lef -library [input_file $views/uopc.lef]} message]} {
  stop "cannot read $views/uopc.lef: $message"
}
set master [[ord::get_db] findMaster uopc]
if {$master eq "NULL"} {
  stop "$views/uopc.lef has no macro uopc"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
result [expr {[$master getType] eq "BLOCK" && abs($width / double($dbu) - $die_width) < 0.0005 \
    && abs($height / double($dbu) - $die_height) < 0.0005}] "lef size" \
  [format "abstract %s %.3f x %.3f um, die of %s %.3f x %.3f um" [$master getType] \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [file tail $::env(DEF)] $die_width $die_height]

# signal pins of the abstract by edge, in the order of the pin order file
set lef_pins {north {} south {} west {} east {}}
set lef_directions {}
set supplies {}
set unplaced {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    dict set supplies $name [list [$mterm getSigType] [llength $boxes] $layers]
    continue
  }
  dict set lef_directions $name [string tolower [$mterm getIoType]]
  if {[llength $boxes] != 1} {
    lappend unplaced "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMax] == $height} {
    set edge north
    set along $x
  } elseif {[$box yMin] == 0} {
    set edge south
    set along $x
  } elseif {[$box xMin] == 0} {
    set edge west
    set along $y
  } elseif {[$box xMax] == $width} {
    set edge east
    set along $y
  } else {
    lappend unplaced "$name lies on no edge"
    continue
  }
  dict lappend lef_pins $edge [list $along $name [[$box getTechLayer] getName] $x $y]
}
set lef_order {}
dict for {edge pins} $lef_pins {
  set index 0
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin along name layer x y
    dict set lef_order $name [list $edge [incr index] $layer $x $y]
  }
}

set file [open [input_file $views/uopc.pins]]
set listed {}
set unparsed {}
set differ {}
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {[scan $line "%s %d %s %s %f %f%s" edge index name layer x y rest] != 6} {
    lappend unparsed $line
    continue
  }
  if {[dict exists $listed $name]} {
    lappend differ "$name listed twice"
    continue
  }
  dict set listed $name 1
  if {![dict exists $lef_order $name]} {
    lappend differ "$name is not a pin of the abstract"
    continue
  }
  lassign [dict get $lef_order $name] lef_edge lef_index lef_layer lef_x lef_y
  if {$edge ne $lef_edge || $index != $lef_index || $layer ne $lef_layer || abs($x - $lef_x) > 0.0015 || abs($y - $lef_y) > 0.0015} {
    lappend differ [format "%s at %s %d %s (%.3f, %.3f) in the file, %s %d %s (%.3f, %.3f) in the abstract" \
      $name $edge $index $layer $x $y $lef_edge $lef_index $lef_layer $lef_x $lef_y]
  }
}
close $file
set missing [lmap name [dict keys $lef_order] { expr {[dict exists $listed $name] ? [continue] : $name} }]
set counts [lmap edge {north south west east} { format "%s %d" $edge [llength [dict get $lef_pins $edge]] }]
result [expr {[llength $unparsed] == 0 && [llength $differ] == 0 && [llength $missing] == 0 && [llength $unplaced] == 0}] \
  "pin order" [format "%d signal pins (%s), %d unparsed lines, %d differ, %d not listed, %d without a single edge shape%s" \
    [dict size $lef_order] [join $counts {, }] [llength $unparsed] [llength $differ] [llength $missing] [llength $unplaced] \
    [examples [concat $unparsed $differ $missing $unplaced]]]

set kinds [lsort -unique [lmap {name supply} $supplies { lindex $supply 0 }]]
set supply_text [join [lmap {name supply} $supplies { format "%s %s, %d shapes on %s" $name {*}$supply }] {; }]
result [expr {$kinds eq {GROUND POWER} && 0 ni [lmap {name supply} $supplies { lindex $supply 1 }]}] "supply pins" \
  [expr {$supply_text eq "" ? "none" : $supply_text}]

# ports of the netlist and of each parasitics file
proc compare_ports {found} {
  set differ {}
  dict for {name direction} $::lef_directions {
    if {![dict exists $found $name]} {
      lappend differ "$name missing"
    } elseif {[dict get $found $name] ne $direction} {
      lappend differ "$name [dict get $found $name] against $direction"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $::lef_directions $name]} {
      lappend differ "$name not in the abstract"
    }
  }
  return $differ
}

set file [open [input_file $views/uopc.v]]
set module ""
set netlist_ports {}
while {[gets $file line] >= 0} {
  if {$module eq "" && [regexp {^module\s+(\S+)\s*\(} $line -> module]} continue
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set netlist_ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set netlist_ports "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line]} {
    break
  }
}
close $file
set differ [compare_ports $netlist_ports]
result [expr {$module eq "uopc" && [llength $differ] == 0}] "netlist ports" \
  "module [expr {$module eq "" ? "none" : $module}], [dict size $netlist_ports] ports, [llength $differ] differ from the abstract[examples $differ]"

foreach spef_corner {ss ff} {
  set path $views/uopc_$spef_corner.spef
  set file [open [input_file $path]]
  set design ""
  set units {}
  set spef_ports {}
  set section ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} continue
    if {[regexp {^\*([TCR])_UNIT\s+(\S+\s+\S+)} $line -> kind unit]} {
      dict set units $kind $unit
      continue
    }
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET)\y} $line -> section]} {
      if {$section eq "D_NET"} break
      continue
    }
    if {$section eq "PORTS" && [regexp {^(\S+)\s+([IOB])\y} $line -> name kind]} {
      dict set spef_ports $name [dict get {I input O output B inout} $kind]
    }
  }
  close $file
  set differ [compare_ports $spef_ports]
  result [expr {$design eq "uopc" && [dict size $units] == 3 && [llength $differ] == 0 && $section eq "D_NET"}] \
    "parasitics $spef_corner" [format "design %s, units %s, %d ports, %d differ from the abstract, nets %s%s" \
      [expr {$design eq "" ? "none" : $design}] [join [dict values $units] {, }] [dict size $spef_ports] [llength $differ] \
      [expr {$section eq "D_NET" ? "follow (not read)" : "missing"}] [examples $differ]]
}

# timing model beside the kit's cells of its corner
# Each corner is timed in a session of its own, because with both loaded the timer takes the insertion delay of
# the model's clock pin from the first library read at every corner.
foreach lib $kit_libs {
  read_liberty [input_file $lib]
}
if {[catch {read_liberty [input_file $views/uopc_$corner.lib]} message]} {
  stop "cannot read $views/uopc_$corner.lib: $message"
}
if {[sta::find_liberty uopc_$corner] eq "NULL" || [get_lib_cells -quiet uopc_$corner/uopc] eq ""} {
  stop "$views/uopc_$corner.lib has no library uopc_$corner with a cell uopc"
}
set model_pins {}
foreach pin [get_lib_pins uopc_$corner/uopc/*] {
  dict set model_pins [get_name $pin] [get_property $pin direction]
}
dict for {name direction} $model_pins {
  if {[dict exists $model_pins "$name\[0\]"]} {
    dict unset model_pins $name
  }
}
set differ [compare_ports $model_pins]
set clocks [lmap pin [get_lib_pins uopc_$corner/uopc/*] { expr {[get_property $pin is_clock] ? [get_name $pin] : [continue]} }]
set file [open $views/uopc_$corner.lib]
set header [read $file 4000]
close $file
if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $header -> voltage] || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $header -> temperature]} {
  stop "$views/uopc_$corner.lib names no nominal voltage and temperature"
}
result [expr {[llength $differ] == 0 && [lsort $clocks] eq {clk pclk}}] "model $corner" \
  [format "%d pins as in the abstract, %d differ, clocks %s, %.2f V, %.0f C%s" [dict size $model_pins] [llength $differ] \
    [join [lsort $clocks] { }] $voltage $temperature [examples $differ]]

# wrapper netlist, from the pins of the abstract
set buses {}
dict for {name direction} $lef_directions {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    dict set bus_direction $bus $direction
  } elseif {[regexp {^\w+$} $name]} {
    dict set buses $name {}
    dict set bus_direction $name $direction
  } else {
    stop "pin $name has no plain name"
  }
}
set declarations {}
set connections {}
foreach bus [lsort [dict keys $buses]] {
  set bits [lsort -integer [dict get $buses $bus]]
  for {set bit 0} {$bit < [llength $bits]} {incr bit} {
    if {[lindex $bits $bit] != $bit} {
      stop "bus $bus has gaps: $bits"
    }
  }
  set range [expr {[llength $bits] ? " \[[expr {[llength $bits] - 1}]:0\]" : ""}]
  lappend declarations "  [dict get $bus_direction $bus]$range $bus;"
  lappend connections "    .$bus\($bus\)"
}
set netlist $work/uopc_wrapper.v
set file [open $netlist w]
puts $file "module uopc_wrapper ([join [lsort [dict keys $buses]] {, }]);"
puts $file [join $declarations \n]
puts $file "  uopc u_uopc (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $netlist
if {[catch {link_design uopc_wrapper} message]} {
  stop "cannot link the wrapper with the models and the abstract: $message"
}

# constraints of every mode
# Each file is run in an interpreter whose commands only record, so a command or option that the check does
# not know stops it.
set sdc_commands {create_clock set_clock_uncertainty set_input_delay set_output_delay set_driving_cell set_load
  set_case_analysis set_max_delay set_false_path set_multicycle_path}
set objects {}
proc record_ignored {command args} {
  dict incr ::ignored $command
  if {$command eq "set_timing_derate"} {
    lappend ::derates $args
  }
}
proc record_object {kind args} {
  set names [lindex $args end]
  set handle "object[dict size $::objects]"
  dict set ::objects $handle [list $kind $names]
  return $handle
}
proc record_command {command args} {
  lappend ::recorded [list $command $args]
}
proc record_file {path} {
  set ::recorded {}
  set ::ignored {}
  set ::derates {}
  set sdc [interp create]
  foreach command {current_design set_propagated_clock set_timing_derate} {
    $sdc alias $command record_ignored $command
  }
  foreach command {get_ports get_clocks get_pins get_cells get_lib_cells} {
    $sdc alias $command record_object [string range $command 4 end-1]
  }
  foreach command $::sdc_commands {
    $sdc alias $command record_command $command
  }
  foreach command [$sdc eval {info commands}] {
    if {$command ni [concat $::sdc_commands {current_design set_propagated_clock set_timing_derate get_ports get_clocks
        get_pins get_cells get_lib_cells list rename}]} {
      $sdc hide $command
    }
  }
  set file [open [input_file $path]]
  set text [read $file]
  close $file
  if {[catch {$sdc eval $text} message]} {
    stop "unparsed command in $path: $message"
  }
  interp delete $sdc
  return $::recorded
}

# Options with a value, and flags, of the recorded commands; any other word is an object or a number.
set valued {-clock -reference_pin -from -to -through -lib_cell -pin -name -period -waveform -pin_load -library
  -input_transition_rise -input_transition_fall}
proc parse {arguments} {
  set options {}
  set positional {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {[string match -* $word] && ![string is double -strict $word]} {
      if {$word in $::valued} {
        dict set options $word [lindex $arguments [incr i]]
      } elseif {$word in {-max -min -add_delay -setup -hold -ignore_clock_latency -rise -fall -start -end}} {
        dict set options $word 1
      } else {
        stop "unknown option $word in [join $arguments { }]"
      }
    } else {
      lappend positional $word
    }
  }
  list $options $positional
}
proc members {words} {
  set found {}
  foreach word $words {
    foreach handle $word {
      if {![dict exists $::objects $handle]} {
        stop "$handle names no object"
      }
      lassign [dict get $::objects $handle] kind names
      foreach name $names {
        lappend found [list $kind $name]
      }
    }
  }
  return $found
}

foreach mode {mbist shift func} {
  set recorded [record_file $views/uopc_$mode.sdc]
  set periods {}
  set delays 0
  set exceptions 0
  foreach entry $recorded {
    lassign $entry command arguments
    lassign [parse $arguments] options positional
    switch $command {
      create_clock {
        lappend periods "[dict get $options -name] [dict get $options -period]"
      }
      set_input_delay - set_output_delay {
        incr delays [llength [members [list [lindex $positional end]]]]
      }
      set_max_delay - set_false_path - set_multicycle_path {
        incr exceptions
      }
    }
  }
  result [expr {[llength $periods] > 0 && $delays > 0}] "constraints $mode" \
    "[llength $recorded] commands read, clocks [join $periods {, }], $delays port delays, $exceptions exceptions"
}

# budgets as the functional constraints hand them over
set constraints $views/uopc_func.sdc
set clocks {}
set uncertainty {}
set budgets {}
set drivers {}
set loads {}
set cases {}
set port_exceptions {}
set inner_exceptions 0
foreach entry $recorded {
  lassign $entry command arguments
  lassign [parse $arguments] options positional
  switch $command {
    create_clock {
      set port [lindex [members [list [lindex $positional end]]] 0 1]
      set period [dict get $options -period]
      set waveform [expr {[dict exists $options -waveform] ? [dict get $options -waveform] : [list 0 [expr {$period / 2.0}]]}]
      dict set clocks [dict get $options -name] [list $period $waveform $port]
    }
    set_clock_uncertainty {
      foreach side {-setup -hold} {
        if {[dict exists $options $side]} {
          foreach clock [lindex $positional end] {
            dict set uncertainty $clock $side [lindex $positional 0]
          }
        }
      }
    }
    set_input_delay - set_output_delay {
      set clock [lindex [members [list [dict get $options -clock]]] 0 1]
      set side [expr {[dict exists $options -max] ? "max" : ([dict exists $options -min] ? "min" : "both")}]
      set direction [expr {$command eq "set_input_delay" ? "in" : "out"}]
      foreach member [members [list [lindex $positional end]]] {
        foreach one [expr {$side eq "both" ? {max min} : $side}] {
          dict set budgets [lindex $member 1] $direction $one [list $clock [lindex $positional 0]]
        }
      }
    }
    set_driving_cell {
      foreach member [members [list [lindex $positional end]]] {
        dict set drivers [lindex $member 1] [list [dict get $options -lib_cell] [dict get $options -pin]]
      }
    }
    set_load {
      set load [expr {[dict exists $options -pin_load] ? [dict get $options -pin_load] : [lindex $positional 0]}]
      foreach member [members [list [lindex $positional end]]] {
        dict set loads [lindex $member 1] $load
      }
    }
    set_case_analysis {
      foreach member [members [list [lindex $positional end]]] {
        if {[lindex $member 0] eq "port"} {
          dict set cases [lindex $member 1] [lindex $positional 0]
        }
      }
    }
    default {
      set ends {}
      foreach option {-from -to -through} {
        if {[dict exists $options $option]} {
          lappend ends {*}[lmap member [members [list [dict get $options $option]]] { lindex $member 0 }]
        }
      }
      if {"pin" in $ends || "cell" in $ends} {
        incr inner_exceptions
      } else {
        lappend port_exceptions [list $command $options $positional]
      }
    }
  }
}

# wrapper constraints, as the top times the block: the block's clocks propagated to its pins, and the drivers,
# loads, case analysis and port exceptions as handed over
proc object_list {names} {
  return "\[get_ports {[join $names { }]}\]"
}
set wrapper_sdc $work/uopc_wrapper.sdc
set file [open $wrapper_sdc w]
dict for {clock spec} $clocks {
  lassign $spec period waveform port
  puts $file "create_clock -name $clock -period $period -waveform {$waveform} [object_list $port]"
  dict for {side value} [expr {[dict exists $uncertainty $clock] ? [dict get $uncertainty $clock] : {}}] {
    puts $file "set_clock_uncertainty $side $value \[get_clocks $clock\]"
  }
}
set driver_groups {}
dict for {port driver} $drivers {
  dict lappend driver_groups $driver $port
}
dict for {driver ports} $driver_groups {
  puts $file "set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] [object_list $ports]"
}
set load_groups {}
dict for {port load} $loads {
  dict lappend load_groups $load $port
}
dict for {load ports} $load_groups {
  puts $file "set_load $load [object_list $ports]"
}
dict for {port value} $cases {
  puts $file "set_case_analysis $value [object_list $port]"
}
# an exception at the ports as a command, its ends either as objects or, for the log, counted and named
proc exception_text {exception ends_as} {
  lassign $exception command options positional
  set words [list $command]
  dict for {option value} $options {
    if {$option in {-from -to -through}} {
      set ends [members [list $value]]
      set kind [lindex $ends 0 0]
      if {$ends_as eq "objects"} {
        lappend words $option "\[get_${kind}s {[join [lmap end $ends { lindex $end 1 }] { }]}\]"
      } else {
        lappend words $option [format "%d %ss (%s%s)" [llength $ends] $kind [join [lmap end [lrange $ends 0 2] { lindex $end 1 }] {, }] \
          [expr {[llength $ends] > 3 ? ", ..." : ""}]]
      }
    } elseif {$value eq "1" && $option ni $::valued} {
      lappend words $option
    } else {
      lappend words $option $value
    }
  }
  return [join [concat $words $positional] { }]
}
foreach exception $port_exceptions {
  puts $file [exception_text $exception objects]
}
puts $file "set_propagated_clock \[all_clocks\]"

# The top derates its own cells and nets as the block does, but not the model, whose arcs carry the block's
# derates already. Derates on the block's own library cells have nothing to match here.
set top_derates 0
foreach arguments $derates {
  if {[string is double -strict [lindex $arguments end]]} {
    puts $file "set_timing_derate [join $arguments { }]"
    incr top_derates
  }
}
foreach side {-early -late} {
  puts $file "set_timing_derate $side 1.0 \[get_cells u_uopc\]"
}
close $file
if {[catch {read_sdc $wrapper_sdc} message]} {
  stop "cannot read the wrapper constraints $wrapper_sdc: $message"
}

# insertion delay of each clock, from the model's clock tree delays at the transition that its pin sees
proc table_value {indexes values transition} {
  if {[llength $indexes] != [llength $values] || [llength $values] == 0} {
    stop "a clock tree table of the model has [llength $indexes] indexes and [llength $values] values"
  }
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $indexes] - 2}]
  for {set i 0} {$i < $last && $transition > [lindex $indexes [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $indexes $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($transition - $x0) / ($x1 - $x0)}]
}
set file [open $views/uopc_$corner.lib]
set templates {}
set trees {}
set template ""
set pin ""
set tree ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
  } elseif {$template ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
    dict set templates $template [split $index ,]
    set template ""
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set tree ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(m(?:in|ax))_clock_tree_path} $line -> tree]} {
  } elseif {$tree ne "" && [regexp {^\s*cell_rise\((\w+)\)} $line -> table]} {
  } elseif {$tree ne "" && [regexp {^\s*values\("([^"]*)"\);} $line -> values]} {
    dict set trees $pin $tree [list [expr {$table eq "scalar" ? {0} : [dict get $templates $table]}] [split $values ,]]
    set tree ""
  }
}
close $file
set insertion {}
dict for {clock spec} $clocks {
  set pin [lindex $spec 2]
  if {![dict exists $trees $pin min] || ![dict exists $trees $pin max]} {
    stop "the model states no clock tree delays for its pin $pin"
  }
  set transition [get_property [get_pins u_uopc/$pin] slew_max]
  foreach tree {min max} {
    dict set insertion $clock $tree [table_value {*}[dict get $trees $pin $tree] $transition]
  }
  puts [format "insertion delay of %s at %.1f ps transition: min %.1f, max %.1f ps" $clock $transition \
    [dict get $insertion $clock min] [dict get $insertion $clock max]]
}

# Each budget counts from the clock at the block's pin plus the model's insertion delay, late where the outside
# register launches or the block captures late, early otherwise.
set delays_sdc $work/uopc_wrapper_delays.sdc
set file [open $delays_sdc w]
set groups {}
dict for {port directions} $budgets {
  dict for {direction sides} $directions {
    dict for {side value} $sides {
      lassign $value clock delay
      dict lappend groups [list $direction $side $clock $delay] $port
    }
  }
}
dict for {key ports} $groups {
  lassign $key direction side clock delay
  if {$direction eq "in"} {
    set command set_input_delay
    set shifted [expr {$delay + [dict get $insertion $clock $side]}]
  } else {
    set command set_output_delay
    set shifted [expr {$delay - [dict get $insertion $clock [expr {$side eq "max" ? "min" : "max"}]]}]
  }
  puts $file [format "%s -%s -clock %s -reference_pin \[get_pins u_uopc/%s\] -add_delay %.3f %s" $command $side $clock \
    [lindex [dict get $clocks $clock] 2] $shifted [object_list $ports]]
}
close $file
if {[catch {read_sdc $delays_sdc} message]} {
  stop "cannot read the wrapper's port delays $delays_sdc: $message"
}

# budgets and slack by interface
set interfaces {
  lookup lkp_*
  fill fill_*
  invalidate inv_*
  delivery dlv_*
  APB apb_*
  scan scan_*
  resets {rst_n presetn}
}
proc budget_text {ports direction} {
  set values {}
  foreach port $ports {
    foreach side {max min} {
      if {[dict exists $::budgets $port $direction $side]} {
        dict set values $side [dict get $::budgets $port $direction $side] 1
      } else {
        dict set values $side none 1
      }
    }
  }
  set texts {}
  dict for {side found} $values {
    lappend texts "$side [join [lmap value [dict keys $found] { expr {$value eq "none" ? "none" : [format "%g on %s" [lindex $value 1] [lindex $value 0]]} }] { or }]"
  }
  return [join $texts {, }]
}
# ports whose hold the constraints leave out
set hold_free {}
foreach exception $port_exceptions {
  lassign $exception command options positional
  if {$command ne "set_false_path" || [dict exists $options -setup]} continue
  foreach option {-from -to} {
    if {[dict exists $options $option]} {
      foreach member [members [list [dict get $options $option]]] {
        if {[lindex $member 0] eq "port"} {
          dict set hold_free [lindex $member 1] 1
        }
      }
    }
  }
}

set unbudgeted {}
set model_slacks {}
foreach {interface patterns} $interfaces {
  set inputs {}
  set outputs {}
  foreach port [get_ports -quiet $patterns] {
    set name [get_name $port]
    set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    if {[dict exists $cases $name]} continue
    if {![dict exists $budgets $name $direction max]} {
      lappend unbudgeted $name
    }
    lappend [expr {$direction eq "in" ? "inputs" : "outputs"}] $name
  }
  set figures {}
  set pass 1
  foreach {check side} {setup max hold min} {
    set slacks {}
    set timed_inputs [expr {$check eq "hold" ? [lmap port $inputs { expr {[dict exists $hold_free $port] ? [continue] : $port} }] : $inputs}]
    set timed_outputs [expr {$check eq "hold" ? [lmap port $outputs { expr {[dict exists $hold_free $port] ? [continue] : $port} }] : $outputs}]
    if {[llength $timed_inputs] + [llength $timed_outputs] == 0} {
      lappend figures "$check not timed (false path)"
      continue
    }
    if {[llength $timed_inputs]} {
      lappend slacks [worst [list -from [get_ports $timed_inputs] -path_delay $side]]
    }
    if {[llength $timed_outputs]} {
      lappend slacks [worst [list -to [get_ports $timed_outputs] -path_delay $side]]
    }
    if {"" in $slacks} {
      lappend figures "$check untimed"
      set pass 0
      continue
    }
    set slack [tcl::mathfunc::min {*}$slacks]
    dict set model_slacks $interface $check $slack
    if {$slack < 0} {
      set pass 0
    }
    lappend figures [format "%s %+.1f" $check $slack]
  }
  set texts [list "[llength $inputs] in, [llength $outputs] out"]
  if {[llength $inputs]} {
    lappend texts "in [budget_text $inputs in]"
  }
  if {[llength $outputs]} {
    lappend texts "out [budget_text $outputs out]"
  }
  result $pass "budget $interface $corner" "[join $texts {; }]; worst slack [join $figures {, }] ps"
}
# model against flat timing of the same layout, setup at the slow corner and hold at the fast one
# A model may read somewhat worse than the layout, never better: the top would pass a path that fails.
set flat_check [dict get {ss setup ff hold} $corner]
set file [open [input_file $::env(FLAT)]]
set flat_log [read $file]
close $file
if {![regexp -line {^exit status 0$} $flat_log]} {
  stop "the flat port timing in $::env(FLAT) did not end cleanly"
}
foreach interface {lookup fill invalidate delivery APB} {
  if {![regexp -line "^flat $interface $corner: .*worst slack setup (\\S+), hold (\\S+) ps\$" $flat_log -> flat_setup flat_hold]} {
    stop "$::env(FLAT) gives no $flat_check slack of the $interface interface at $corner"
  }
  set flat [set flat_$flat_check]
  if {![dict exists $model_slacks $interface $flat_check]} {
    result 0 "model against flat $interface $corner $flat_check" "the model times no $flat_check path of the interface"
    continue
  }
  set model [dict get $model_slacks $interface $flat_check]
  set difference [expr {$model - $flat}]
  result [expr {$difference <= $model_optimism && $difference >= -$model_pessimism}] "model against flat $interface $corner $flat_check" \
    [format "model %+.1f, flat %+.1f, model minus flat %+.1f ps (from %+g to %+g)" $model $flat $difference -$model_pessimism $model_optimism]
}

result [expr {[llength $unbudgeted] == 0}] "ports with a budget" \
  "[llength $unbudgeted] functional ports without a delay or case analysis in $constraints[examples $unbudgeted]"

foreach exception $port_exceptions {
  puts "kept at the ports: [exception_text $exception counted]"
}
puts [format "left out: %d exceptions on inner pins and cells, %d derates on the block's own cells and %d propagated clocks of the block's own timing" \
  $inner_exceptions [expr {[llength $derates] - $top_derates}] \
  [expr {[dict exists $ignored set_propagated_clock] ? [dict get $ignored set_propagated_clock] : 0}]]
puts [format "%d checks, %d failed" $checks $failures]
exit [expr {$failures > 0}]
