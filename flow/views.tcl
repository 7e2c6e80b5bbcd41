if {[info exists ::env(CORNER)]} {
  set stage_corners [list $::env(CORNER)]
} else {
  set stage_corners {ss ff}
}
source flow/libraries.tcl
read_db $build/6_eco.odb
source $platform/setRC.tcl
set views [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "$build/views"}]
file mkdir $views
set view_constraints [expr {[info exists ::env(VIEWS_OUT)] ? "$views/constraints" : "$build/view_constraints"}]
file mkdir $view_constraints
set constraint_folder [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set ::clock_tree_built 1

# Each timing model is written in a session of its own with only its corner's Liberty loaded, because with both
# loaded the fast model's clock-to-output delays no longer match the layout's.
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)

  # A model must not count an input driver into its arcs, because the integrator's own driver comes on top, so it
  # is written from a copy of the functional constraints without the line that sets the drivers.
  set model_constraints $view_constraints/$corner
  file mkdir $model_constraints
  foreach path [glob $constraint_folder/*.sdc] {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set file [open $model_constraints/[file tail $path] w]
    puts -nonewline $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $file
  }
  read_sdc $model_constraints/uopc_func.sdc
  write_sdc $model_constraints/written.sdc
  set file [open $model_constraints/written.sdc]
  set written [read $file]
  close $file
  if {[regexp -line {^set_driving_cell .*$} $written line]} {
    error "the constraints of the $corner model still set an input driver: $line"
  }

  # The parasitics are read back, so that the model is timed on the file that is handed over. They come after the
  # constraints, because a port load set after read_spef is timed wrongly until the file is read again.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/uopc_$corner.spef
  read_spef $views/uopc_$corner.spef

  write_timing_model -library_name uopc_$corner -cell_name uopc $model_constraints/uopc_$corner.lib

  # The tool writes the register-to-output arcs without the block's derates, and clock tree delays of its own
  # choosing, so the model would read better than flat timing of the layout. What the model needs instead is
  # measured here, and flow/model.tcl writes it into the corner's Liberty: the ratio of each output's derated
  # to its plain arrival, and each clock's derated arrival at the register that its port budgets count from.
  # The clock tree delays count to the registers that the hand-off constraints refer the port budgets to, which
  # were chosen with both corners loaded. This session's own constraints, with one corner, can pick another.
  set file [open $views/uopc_func.sdc]
  set handed [read $file]
  close $file
  set references {}
  foreach line [split $handed \n] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
        $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
  dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
      error "the ports of clock $clock count from [dict size $pins] registers: [dict keys $pins]"
    }
    dict set references $clock [lindex [dict keys $pins] 0]
  }

  # transitions at which each clock pin's tree delays are tabled
  set file [open $model_constraints/uopc_$corner.lib]
  set model [split [read $file] \n]
  close $file
  set templates {}
  set transitions {}
  set template ""
  set pin ""
  foreach line $model {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    } elseif {$template ne "" && [regexp {^\s*variable_2\s*:} $line]} {
      set template ""
    } elseif {$template ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
      dict set templates $template [split $index ,]
      set template ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*m(in|ax)_clock_tree_path} $line]} {
      set tree_pin $pin
    } elseif {[info exists tree_pin] && [regexp {^\s*cell_(?:rise|fall)\((\w+)\)} $line -> name]} {
      if {![dict exists $templates $name]} {
        error "the clock tree delays of $tree_pin have no table over the input transition alone"
      }
      dict set transitions $tree_pin [dict get $templates $name]
      unset tree_pin
    }
  }

  set insertion {}
  set clock_edges {}
  dict for {clock pin} $references {
    if {![dict exists $transitions $clock]} {
      error "the model states no clock tree delays for $clock"
    }
    if {![regexp -line "^create_clock -name $clock -period (\\S+)( -waveform \\{(\\S+) (\\S+)\\})? \\\[get_ports \\{$clock\\}\\\]\$" \
        $written -> period waveform rise fall]} {
      error "the constraints give clock $clock no period on its port"
    }
    if {$waveform eq ""} {
      set rise 0
      set fall [expr {$period / 2.0}]
    }
    dict set clock_edges $clock [list $rise $fall]
    foreach transition [dict get $transitions $clock] {
      set_input_transition $transition [get_ports $clock]
      foreach {property edge} [list arrival_min_rise $rise arrival_min_fall $fall arrival_max_rise $rise arrival_max_fall $fall] {
        dict lappend insertion "$clock $property" [expr {[get_property [get_pins $pin] $property] - $edge}]
      }
    }
    set_input_transition 0 [get_ports $clock]
  }

  set outputs [get_ports -quiet * -filter "direction == output"]
  set derated {}
  foreach port $outputs {
    foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
      if {![catch {get_property $port $property} arrival]} {
        dict set derated [get_name $port] $property $arrival
      }
    }
  }
  unset_timing_derate
  set ratios {}
  foreach port $outputs {
    foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
      if {[catch {get_property $port $property} plain] || ![dict exists $derated [get_name $port] $property]} {
        continue
      }
      if {[string is double -strict $plain] && $plain > 0} {
        dict set ratios [get_name $port] $property [expr {[dict get $derated [get_name $port] $property] / $plain}]
      }
    }
  }

  # Each input's driver is timed over the port wire of the layout, plain, so that the model can make up for the
  # lumped pin capacitance that a driver outside will see in its place.
  set clock_ports [dict keys $references]
  set drivers {}
  set clock_drivers {}
  foreach path [glob $constraint_folder/*.sdc] {
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {![regexp {^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+(.+)$} $line -> cell cell_pin objects]} {
        continue
      }
      foreach port [subst $objects] {
        if {[get_name $port] ni $clock_ports} {
          dict set drivers [get_name $port] [list $cell $cell_pin]
        } else {
          dict set clock_drivers [get_name $port] [list $cell $cell_pin]
        }
      }
    }
    close $file
  }
  # The port's own arrival leaves the driver out, so the driver is timed at the pins that the port wire reaches.
  proc port_loads {port} {
    return [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  }
  set undriven {}
  foreach port [get_ports [dict keys $drivers]] {
    foreach load [port_loads $port] {
      foreach property {arrival_min_rise arrival_min_fall} {
        dict set undriven [get_name $port] [get_full_name $load] $property [get_property $load $property]
      }
    }
  }
  dict for {port driver} $drivers {
    set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] [get_ports $port]
  }
  foreach port [get_ports [dict keys $drivers]] {
    set name [get_name $port]
    set delays {}
    foreach load [port_loads $port] {
      foreach property {arrival_min_rise arrival_min_fall} {
        set before [dict get $undriven $name [get_full_name $load] $property]
        set after [get_property $load $property]
        # no hold path, as on the resets and scan inputs
        if {"INF" in [list $before $after]} continue
        dict lappend delays $property [expr {$after - $before}]
      }
    }
    if {[dict size $delays] == 2} {
      dict lappend drivers $name [tcl::mathfunc::min {*}[dict get $delays arrival_min_rise]] \
        [tcl::mathfunc::min {*}[dict get $delays arrival_min_fall]]
    }
  }

  # Each clock port's driver is timed over the port wire of the layout too, at the register that the budgets count
  # from and with the derates, as the insertion delays above, so that flow/model.tcl can hold the model's
  # insertion to it.
  read_sdc $model_constraints/derates.sdc
  set driven {}
  dict for {clock driver} $clock_drivers {
    set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] [get_ports $clock]
    lassign [dict get $clock_edges $clock] rise fall
    set pin [dict get $references $clock]
    foreach {property edge} [list arrival_min_rise $rise arrival_min_fall $fall arrival_max_rise $rise arrival_max_fall $fall] {
      dict set driven $clock $property [expr {[get_property [get_pins $pin] $property] - $edge}]
    }
  }
  if {[lsort [dict keys $driven]] ne [lsort $clock_ports]} {
    error "the constraints give the clocks [lsort $clock_ports] drivers only on [lsort [dict keys $driven]]"
  }

  set file [open $model_constraints/layout.tcl w]
  puts $file [list set clock_drivers $clock_drivers]
  puts $file [list set driven $driven]
  puts $file [list set transitions $transitions]
  puts $file [list set ratios $ratios]
  puts $file [list set insertion $insertion]
  puts $file [list set drivers $drivers]
  close $file
} else {
  # netlist and abstract
  write_verilog $views/uopc.v
  write_abstract_lef -bloat_occupied_layers $views/uopc.lef

  # pin order
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDefUnits]
  set edges {north {} south {} west {} east {}}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
      error "pin $name has no single shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    if {[$box yMax] == [$die yMax]} {
      set edge north
      set along $x
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set along $x
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
      set along $y
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set along $y
    } else {
      error "pin $name lies on no edge of the die"
    }
    dict lappend edges $edge [list $along $name [[$box getTechLayer] getName] $x $y]
  }
  set file [open $views/uopc.pins w]
  dict for {edge pins} $edges {
    set index 0
    foreach pin [lsort -real -index 0 $pins] {
      lassign $pin along name layer x y
      puts $file [format "%-5s %4d %-18s %s %8.3f %8.3f" $edge [incr index] $name $layer $x $y]
    }
  }
  close $file

  # The constraints of every mode are written out flat, each port delay referred to the register nearest the mean
  # clock arrival at both corners, which needs the extracted wires first. With both corners loaded, every driving
  # cell is written with the slow library's name, which the fast corner lacks, so the name is taken out again.
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set modes {func mbist shift}
  read_modes $modes
  foreach mode $modes {
    write_sdc -mode $mode $view_constraints/written_$mode.sdc
    set file [open $view_constraints/written_$mode.sdc]
    set written [read $file]
    close $file
    set file [open $views/uopc_$mode.sdc w]
    puts -nonewline $file [regsub -all -line {^(set_driving_cell.*) -library \S+} $written {\1}]
    close $file
  }
}
