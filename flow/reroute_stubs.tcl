# nets whose kept wire ends on one of their own pin shapes exactly on a gcell line, for the ECO
# stage. A router worker that finds such an end inside its box, but none of the pin's access
# points there, stops with DRT-1231. Each of the four stops whose start database was kept lay on
# such a net, untouched by its stage and with no new cell beside it, so the stop does not come
# from the cells next to a patch, as the neighbour rule of flow/reroute.tcl assumed.
proc boundary_stub_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set lines_x {}
  set lines_y {}
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set ends {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} continue
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lassign $box x0 y0 x1 y1
        set layer [[$shape getTechLayer] getName]
        if {$x1 - $x0 >= $y1 - $y0} {
          foreach x [list $x0 $x1] {
            if {[dict exists $lines_x $x]} {
              lappend ends [list $layer x $x $box]
            }
          }
        } else {
          foreach y [list $y0 $y1] {
            if {[dict exists $lines_y $y]} {
              lappend ends [list $layer y $y $box]
            }
          }
        }
      }
    }
    if {$ends eq {}} continue
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer pin_rect
        lassign [list [$pin_rect xMin] [$pin_rect yMin] [$pin_rect xMax] [$pin_rect yMax]] px0 py0 px1 py1
        foreach end $ends {
          lassign $end layer axis coordinate box
          lassign $box x0 y0 x1 y1
          if {$layer ne [$pin_layer getName]} continue
          if {$x1 < $px0 || $x0 > $px1 || $y1 < $py0 || $y0 > $py1} continue
          if {($axis eq "x" && $px0 < $coordinate && $coordinate < $px1)
              || ($axis eq "y" && $py0 < $coordinate && $coordinate < $py1)} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  return [dict values $nets]
}
