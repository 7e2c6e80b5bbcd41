package require json
source flow/settings.tcl
set_thread_count $threads

# The flow keeps slow and fast Liberty only, so another corner takes the slow list with its own tag.
set corner [string tolower $::env(CORNER)]
set libs [string map [list _SS_ _[string toupper $corner]_] $corner_libs(ss)]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(DEF)

# The SDC comes ahead of the parasitics, because a port load set after read_spef is timed wrongly until the
# parasitics are read again.
set ::clock_tree_built 1
read_sdc $constraints

# activity of the window
set window $::env(WINDOW)
read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
sta::with_output_to_variable annotation { report_activity_annotation }
set pins 0
set annotated 0
foreach line [split [string trim $annotation] \n] {
  if {[scan $line "%s %d%s" source count rest] != 2} {
    error "unread line of the activity annotation: $line"
  }
  incr pins $count
  if {$source eq "vcd"} {
    set annotated $count
  }
}
if {$pins == 0} {
  error "the design has no pins to annotate"
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "activity %s: %d of %d pins annotated (%.1f%%)" $window $annotated $pins $share]
if {$share < $::env(MIN_ANNOTATED_PCT)} {
  error [format "the activity of %s annotates %.1f%% of the pins, under %s%%" $window $share $::env(MIN_ANNOTATED_PCT)]
}

# parasitics from the routed wires
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

report_power -digits 4

# standard cells are everything but macros and pads
sta::with_output_to_variable text { report_power -format json -digits 6 }
set groups [json::json2dict $text]
set cells_watts [expr {[dict get $groups Total total] - [dict get $groups Macro total] - [dict get $groups Pad total]}]
puts [format "standard-cell power %s %s: %.4f mW" $corner $window [expr {1000.0 * $cells_watts}]]
puts [format "block power with macros %s %s: %.4f mW" $corner $window [expr {1000.0 * [dict get $groups Total total]}]]

source scripts/power_split.tcl
set split_watts [report_power_split $window $corner]
if {abs($split_watts - $cells_watts) > 1e-3 * $cells_watts} {
  error [format "the split adds up to %.4f mW, not %.4f" [expr {1000.0 * $split_watts}] [expr {1000.0 * $cells_watts}]]
}
