source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

if {![info exists stage_corners]} {
  set stage_corners {ss}
}
if {[llength $stage_corners] > 1} {
  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $corner_libs($stage_corners) {
    read_liberty $lib
  }
}

# one timing scene per mode at each corner of the stage
proc read_modes {modes} {
  global stage_corners corner_libs
  foreach mode $modes {
    read_sdc -mode $mode constraints/uopc_$mode.sdc
  }
  foreach mode $modes {
    foreach corner $stage_corners {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
  }
}
