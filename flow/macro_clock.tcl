# Latency and slew at every macro clock pin, with each pin's offset from the mean register arrival
proc report_macro_clock {path} {
  global macro_cells stage_corners
  set macro_clock_pins {}
  set macros [concat {*}[lmap master $macro_cells { get_cells -filter "ref_name == $master" }]]
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend macro_clock_pins $pin
    }
  }
  set report [open $path w]
  puts $report [format "%-34s %-8s %9s %9s %9s %9s" pin scene early late offset slew]
  foreach corner $stage_corners {
    set scene func_$corner
    set mean [mean_clock_arrival clk $scene]
    set worst_offset 0.0
    set worst_slew 0.0
    foreach pin [lsort [lmap pin $macro_clock_pins { get_full_name $pin }]] {
      with_output_to_variable arrival {report_arrival -scene $scene $pin}
      with_output_to_variable slews {report_slews -scenes $scene $pin}
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
        error "no clock arrival at $pin"
      }
      regexp {\^ [0-9.]+:([0-9.]+)} $slews -> slew
      set offset [expr {($early + $late) / 2 - $mean}]
      set worst_offset [expr {max($worst_offset, abs($offset))}]
      set worst_slew [expr {max($worst_slew, $slew)}]
      puts $report [format "%-34s %-8s %9.1f %9.1f %9.1f %9.1f" $pin $scene $early $late $offset $slew]
    }
    puts $report [format "%s: mean register arrival %.1f ps, macro pins within %.1f ps of it, largest slew %.1f ps" \
      $scene $mean $worst_offset $worst_slew]
  }
  close $report
}
