# Procedures shared by the views check and the flat port timing. Each script defines its own 'stop', which
# prints its failure and exits, before it sources this file.

# a file that must exist and hold something, since a check that can't run must not pass
proc input_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    stop "cannot read $path"
  }
  return $path
}

# the worst slack of the paths that the arguments of find_timing_paths select, or "" where none is timed
proc worst {arguments} {
  set slack ""
  foreach path [find_timing_paths {*}$arguments -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}
