# Boxes {x1 y1 x2 y2 edge side} of the data pin channels' mouths onto the band: the channel between two
# data macros facing each other, widened by margin and reaching depth into the band from the macros' edge.
proc channel_mouths {margin depth} {
  global data_channel macro_halo
  set block [ord::get_db_block]
  set core_uy [ord::dbu_to_microns [[$block getCoreArea] yMax]]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      set box [$inst getBBox]
      lappend boxes [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$box $edge] }]
    }
  }
  set mouths {}
  foreach left $boxes {
    lassign $left left_lx left_ly left_ux left_uy
    foreach right $boxes {
      lassign $right right_lx right_ly right_ux right_uy
      if {$right_ly != $left_ly || abs($right_lx - $left_ux - $data_channel) > 1.0} continue
      foreach {edge side} [list $left_ly -1 $left_uy 1] {
        if {($side < 0 && $edge < 10) || ($side > 0 && $edge > $core_uy - 10)} continue
        set facing 0
        foreach other $boxes {
          lassign $other other_lx other_ly other_ux other_uy
          set other_edge [expr {$side < 0 ? $other_uy : $other_ly}]
          if {$other_ux > $left_lx && $other_lx < $right_ux && abs($other_edge - $edge) < 1.0} {
            set facing 1
          }
        }
        if {$facing} continue
        set far [expr {$edge + $side * ($macro_halo + $depth)}]
        lappend mouths [list [expr {$left_ux - $margin}] [expr {min($edge, $far)}] \
          [expr {$right_lx + $margin}] [expr {max($edge, $far)}] $edge $side]
      }
    }
  }
  return $mouths
}
