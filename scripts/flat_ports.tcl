# Flat timing of the block's ports from the hand-off views, one corner a session: the routed netlist with the
# corner's SPEF and the functional constraints as written, with propagated clocks and the block's derates.
# It prints the worst setup and hold slack at the ports of each interface, to set beside the timing models'
# figures of the views check. It is a measurement, not a bar: it fails only when it cannot run or an
# interface is left untimed.

proc stop {message} {
  puts "FAIL flat ports: $message"
  exit 2
}
source [file join [file dirname [info script]] timing_procs.tcl]
foreach variable {VIEWS SETTINGS CORNER} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}
set views $::env(VIEWS)
set corner $::env(CORNER)

# flow settings, read in a plain interpreter so that nothing in them can change this session
set settings [interp create]
if {[catch {$settings eval [list source [input_file $::env(SETTINGS)]]} message]} {
  stop "cannot read $::env(SETTINGS): $message"
}
if {[catch {$settings eval [list set corner_libs($corner)]} corner_libs]} {
  stop "the settings name no Liberty for the corner $corner"
}
foreach lef [concat [$settings eval {set tech_lef}] [$settings eval {set cell_lefs}] [$settings eval {set macro_lefs}]] {
  read_lef [input_file $lef]
}
foreach lib $corner_libs {
  read_liberty [input_file $lib]
}
if {[catch {read_verilog [input_file $views/uopc.v]} message] || [catch {link_design uopc} message]} {
  stop "cannot link $views/uopc.v: $message"
}
if {[catch {read_spef [input_file $views/uopc_$corner.spef]} message]} {
  stop "cannot read $views/uopc_$corner.spef: $message"
}
if {[catch {read_sdc [input_file $views/uopc_func.sdc]} message]} {
  stop "cannot read $views/uopc_func.sdc: $message"
}


set untimed 0
foreach {interface patterns} {lookup lkp_* fill fill_* invalidate inv_* delivery dlv_* APB apb_*} {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set figures {}
  foreach {check side} {setup max hold min} {
    set slacks {}
    if {[llength $inputs]} {
      lappend slacks [worst [list -from $inputs -path_delay $side]]
    }
    if {[llength $outputs]} {
      lappend slacks [worst [list -to $outputs -path_delay $side]]
    }
    if {[llength $slacks] == 0 || "" in $slacks} {
      incr untimed
      lappend figures "$check untimed"
      continue
    }
    lappend figures [format "%s %+.1f" $check [tcl::mathfunc::min {*}$slacks]]
  }
  puts [format "flat %s %s: %d in, %d out; worst slack %s ps" $interface $corner [llength $inputs] [llength $outputs] \
    [join $figures {, }]]
}
if {$untimed} {
  stop "$untimed checks of the interfaces found no path"
}
exit 0
