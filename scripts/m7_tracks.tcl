# M7 track positions over the die, and those whose whole wire lies inside one of the bands
# bands is a list of {x0 x1} in database units
proc m7_band_tracks {block bands} {
  set m7 [[[$block getDataBase] getTech] findLayer M7]
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} {
    return {0 0}
  }
  set half [expr {[$m7 getWidth] / 2}]
  set die [$block getDieArea]
  set positions [$grid getGridX]
  if {[llength $positions] < 2} {
    return {0 0}
  }

  # the track grid stops where a wire would cross the die edge, so the pattern is counted on to the edge
  set first [lindex $positions 0]
  set step [expr {[lindex $positions 1] - $first}]
  while {$first - $step >= [$die xMin]} {
    incr first -$step
  }
  set total 0
  set held 0
  for {set x $first} {$x <= [$die xMax]} {incr x $step} {
    incr total
    foreach band $bands {
      lassign $band x0 x1
      if {$x - $half >= $x0 && $x + $half <= $x1} {
        incr held
        break
      }
    }
  }
  return [list $held $total]
}
