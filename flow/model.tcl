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
  } elseif {[dict exists $drivers $pin] && [regexp {^\s*(rise|fall)_capacitance\s*:\s*(\S+);} $line -> edge value]} {
    dict set capacitances $pin $edge $value
  }
}

# A driver outside sees each input as its lumped pin capacitance, and is slower into it than into the port wire
# of the layout, whose resistance shields part of the load. That delay would count for hold, so each input's
# hold constraints are raised by the difference for the driver that the constraints name.
foreach lib $corner_libs($corner) {
  if {![string match fake* [file tail $lib]]} {
    read_liberty $lib
  }
}
set netlist $model_constraints/driver_load.v
set file [open $netlist w]
puts $file "module driver_load (input data, output load);\n  assign load = data;\nendmodule"
close $file
read_verilog $netlist
link_design driver_load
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

set raises [concat {*}[lmap {port edges} $raise { dict values $edges }]]
puts [format "hold constraints of %d inputs raised by %.2f to %.2f ps" [dict size $raise] \
  [tcl::mathfunc::min {*}$raises] [tcl::mathfunc::max {*}$raises]]
set factors [concat {*}[lmap {port properties} $ratios { dict values $properties }]]
puts [format "arcs of %d outputs scaled by %.4f to %.4f" [dict size $ratios] \
  [tcl::mathfunc::min {*}$factors] [tcl::mathfunc::max {*}$factors]]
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
