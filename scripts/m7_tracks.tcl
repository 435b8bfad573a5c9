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
  set total 0
  set held 0
  foreach x [$grid getGridX] {
    if {$x < [$die xMin] || $x > [$die xMax]} continue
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
