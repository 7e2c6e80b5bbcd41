source flow/settings.tcl
set corner $::env(CORNER)
set views [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "$build/views"}]
set model_constraints [expr {[info exists ::env(VIEWS_OUT)] ? "$views/constraints" : "$build/view_constraints"}]/$corner
source $model_constraints/layout.tcl
set file [open $model_constraints/uopc_$corner.lib]
set model [split [read $file] \n]
close $file

# input pin capacitances of the model
set capacitances {}
set pin ""
foreach line $model {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {([dict exists $drivers $pin] || [dict exists $clock_drivers $pin]) && [regexp {^\s*(rise|fall)_capacitance\s*:\s*(\S+);} $line -> edge value]} {
    dict set capacitances $pin $edge $value
  }
}

# A driver outside sees each input as its lumped pin capacitance, and is slower into it than into the port wire
# of the layout, whose resistance shields part of the load. That delay would count for hold, so each input's
# hold constraints are raised by the difference for the driver that the constraints name.
foreach lib $corner_libs($corner) {
  read_liberty $lib
}

# one wire from an input to an output, linked as a design of its own, driven from a clock outside
proc link_wire {folder name} {
  set netlist $folder/$name.v
  set file [open $netlist w]
  puts $file "module $name (input data, output load);\n  assign load = data;\nendmodule"
  close $file
  read_verilog $netlist
  link_design $name
}

link_wire $model_constraints driver_load
create_clock -name outside -period 1000
set_input_delay 0 -clock outside [get_ports data]
set raise {}
dict for {port driver} $drivers {
  if {[llength $driver] != 4} {
    continue
  }
  lassign $driver cell cell_pin layout_rise layout_fall
  if {![dict exists $capacitances $port rise] || ![dict exists $capacitances $port fall]} {
    error "input $port has a driver in the constraints but no capacitance in the model"
  }
  set_driving_cell -lib_cell $cell -pin $cell_pin [get_ports data]
  foreach edge {rise fall} {
    set_load -$edge -pin_load [dict get $capacitances $port $edge] [get_ports load]
  }
  set lumped_rise [get_property [get_ports load] arrival_min_rise]
  set lumped_fall [get_property [get_ports load] arrival_min_fall]
  dict set raise $port rise [expr {max(0.0, $lumped_rise - $layout_rise)}]
  dict set raise $port fall [expr {max(0.0, $lumped_fall - $layout_fall)}]
}

# The same holds at each clock pin, and the tree delays were tabled from an ideal ramp at the port, which the
# driver's shielding changes too. The earliest insertion is lowered, and the latest raised, by what the layout's
# arrival with the constraints' driver differs from the lumped driver plus the table, so that neither hold at the
# inputs nor setup reads better than flat timing. Both are timed with the derates, as the layout's arrival was.
proc interpolated {indexes values transition} {
  set last [expr {[llength $indexes] - 2}]
  for {set i 0} {$i < $last && $transition > [lindex $indexes [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $indexes $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($transition - $x0) / ($x1 - $x0)}]
}
link_wire $model_constraints clock_load
read_sdc $model_constraints/derates.sdc
create_clock -name outside -period 1000
set_input_delay 0 -clock outside [get_ports data]
set shifts {}
dict for {clock driver} $clock_drivers {
  lassign $driver cell cell_pin
  if {![dict exists $capacitances $clock rise] || ![dict exists $capacitances $clock fall]} {
    error "clock $clock has a driver in the constraints but no capacitance in the model"
  }
  set_driving_cell -lib_cell $cell -pin $cell_pin [get_ports data]
  foreach edge {rise fall} {
    set_load -$edge -pin_load [dict get $capacitances $clock $edge] [get_ports load]
  }
  foreach side {min max} {
    foreach edge {rise fall} {
      set property arrival_${side}_$edge
      set lumped [get_property [get_ports load] $property]
      set slew [get_property [get_ports load] slew_${side}_$edge]
      set table [interpolated [dict get $transitions $clock] [dict get $insertion "$clock $property"] $slew]
      set shift [expr {[dict get $driven $clock $property] - $lumped - $table}]
      set shift [expr {$side eq "min" ? min(0.0, $shift) : max(0.0, $shift)}]
      dict set shifts $clock $property $shift
      dict set insertion "$clock $property" [lmap value [dict get $insertion "$clock $property"] { expr {$value + $shift} }]
    }
  }
}

set raises [concat {*}[lmap {port edges} $raise { dict values $edges }]]
puts [format "hold constraints of %d inputs raised by %.2f to %.2f ps" [dict size $raise] \
  [tcl::mathfunc::min {*}$raises] [tcl::mathfunc::max {*}$raises]]
set factors [concat {*}[lmap {port properties} $ratios { dict values $properties }]]
puts [format "arcs of %d outputs scaled by %.4f to %.4f" [dict size $ratios] \
  [tcl::mathfunc::min {*}$factors] [tcl::mathfunc::max {*}$factors]]
dict for {clock properties} $shifts {
  puts [format "insertion delay of %s moved by %s ps" $clock \
    [join [lmap {property shift} $properties { format "%s %+.2f" $property $shift }] {, }]]
}
dict for {key values} $insertion {
  puts [format "insertion delay of %s from %.1f to %.1f ps" $key [lindex $values 0] [lindex $values end]]
}

# Output arcs take the derates, clock tree delays the arrival at the reference register, and hold constraints
# the raise above.
set file [open $views/uopc_$corner.lib w]
set pin ""
set group {}
set table ""
foreach line $model {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set group {}
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set group {early 0}
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    dict set group type $type
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    dict set group early 1
  } elseif {[regexp {^\s*(cell|rise|fall)_(rise|fall|constraint)\(} $line -> first second] && [dict exists $group type]} {
    set type [dict get $group type]
    if {$type in {rising_edge falling_edge} && $first eq "cell"} {
      set property [format "arrival_%s_%s" [expr {[dict get $group early] ? "min" : "max"}] $second]
      if {![dict exists $ratios $pin $property]} {
        error "output $pin has an arc in the model but no arrival in the layout"
      }
      set table [list scale [dict get $ratios $pin $property]]
    } elseif {$type in {min_clock_tree_path max_clock_tree_path} && $first eq "cell"} {
      set property [format "arrival_%s_%s" [string range $type 0 2] $second]
      if {![dict exists $insertion "$pin $property"]} {
        error "clock $pin has no register that its ports count from"
      }
      set table [list replace [dict get $insertion "$pin $property"]]
    } elseif {$type in {hold_rising hold_falling} && $second eq "constraint"} {
      if {![dict exists $raise $pin]} {
        error "input $pin has hold constraints in the model but no hold path in the layout"
      }
      set table [list add [dict get $raise $pin $first]]
    }
  } elseif {$table ne "" && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
    lassign $table action value
    switch $action {
      scale {
        set numbers [join [lmap number [split $numbers ,] { format %.2f [expr {$number * $value}] }] ,]
      }
      add {
        set numbers [join [lmap number [split $numbers ,] { format %.2f [expr {$number + $value}] }] ,]
      }
      replace {
        set numbers [join [lmap number $value { format %.2f $number }] ,]
      }
    }
    set line "$head$numbers$tail"
    if {[string match *)\;* $tail]} {
      set table ""
    }
  }
  puts $file $line
}
close $file
