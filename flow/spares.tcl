source flow/common.tcl
source flow/corners.tcl
source flow/scan_common.tcl

load_stage $build_dir/3_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# a group: kind, master, count
# Gates are RVT, the lowest-leakage flavour, since a spare leaks for the life of the part and idles
# in every power figure, and none is SLVT. The flops are the design's scan flop, so that a spare flop
# joins a chain like any other. AOI22 and OAI22 serve as the 21 forms with one input tied, and AO22
# with a spare inverter on the select is the multiplexer.
set spare_recipe {
  inv   INVx2_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 1
  nor2  NOR2x1_ASAP7_75t_R  1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  ao22  AO22x1_ASAP7_75t_R  1
  xor2  XOR2x1_ASAP7_75t_R  1
  flop  SDFHx1_ASAP7_75t_L  2
  tiehi TIEHIx1_ASAP7_75t_R 1
  tielo TIELOx1_ASAP7_75t_R 1
}

# NOR2 inputs tie high and all others low, which leaves the series stacks of NOR2, NAND2 and AOI22 off
set tied_high {nor2}

# The rule is 20 um from every row site to a spare of each kind. Groups are spread to 16 um, since
# a group's cells lie within about 2.5 um of its centre and every site within 1.2 um of a sample point.
set spare_reach 20.0
set cover_radius 16.0
set sample_pitch 2.0
set sample_slack 1.2

# control units and the row and column enable logic, by instance prefix
set control_units {u_ring u_cdc u_sequencer u_timeline u_result u_first_path
  g_row[0].u_feeder g_row[1].u_feeder g_row[2].u_feeder g_row[3].u_feeder
  g_col[0].u_nco g_col[1].u_nco g_col[2].u_nco}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# sample points along the rows, every fourth row
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set points {}
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orient [$box yMin] [$row getOrient]
  set y [um [$box yMin]]
  if {round($y / 0.27) % 4} continue
  set y [expr {$y + 0.135}]
  for {set x [expr {[um [$box xMin]] + 0.5 * $sample_pitch}]} {$x < [um [$box xMax]]} {set x [expr {$x + $sample_pitch}]} {
    set inside 0
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend points [list $x $y]
    }
  }
}
puts "spares: [llength $points] sample points on the rows"

# Greedy farthest point orders the candidate centres: each next one is where the rows are farthest
# from all before it. A prefix of that order is then improved by moving each centre to the middle of
# the points nearest to it, and the shortest prefix that reaches every point within the radius is kept.
proc farthest_order {points count} {
  set distances [lrepeat [llength $points] 1e9]
  set order {}
  set next [lindex $points 0]
  for {set index 0} {$index < $count} {incr index} {
    lappend order $next
    lassign $next cx cy
    set worst -1.0
    set updated {}
    foreach point $points distance $distances {
      lassign $point x y
      set distance [expr {min($distance, hypot($x - $cx, $y - $cy))}]
      lappend updated $distance
      if {$distance > $worst} {
        set worst $distance
        set next $point
      }
    }
    set distances $updated
  }
  return [list $order $worst]
}

proc cover_radius {points centres} {
  set worst 0.0
  foreach point $points {
    lassign $point x y
    set nearest 1e9
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
  return $worst
}

proc refine {points centres rounds} {
  set best $centres
  set best_radius [cover_radius $points $centres]
  for {set round 0} {$round < $rounds} {incr round} {
    set boxes [lrepeat [llength $centres] {1e9 1e9 -1e9 -1e9}]
    set members [lrepeat [llength $centres] {}]
    foreach point $points {
      lassign $point x y
      set nearest 1e9
      set owner 0
      set index 0
      foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$distance < $nearest} {
          set nearest $distance
          set owner $index
        }
        incr index
      }
      lassign [lindex $boxes $owner] x0 y0 x1 y1
      lset boxes $owner [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      lset members $owner end+1 $point
    }
    set moved {}
    foreach box $boxes group $members centre $centres {
      if {![llength $group]} {
        lappend moved $centre
        continue
      }
      lassign $box x0 y0 x1 y1
      set mx [expr {($x0 + $x1) / 2}]
      set my [expr {($y0 + $y1) / 2}]
      set snapped $centre
      set nearest 1e9
      foreach point $group {
        set distance [expr {hypot([lindex $point 0] - $mx, [lindex $point 1] - $my)}]
        if {$distance < $nearest} {
          set nearest $distance
          set snapped $point
        }
      }
      lappend moved $snapped
    }
    set centres $moved
    set radius [cover_radius $points $centres]
    if {$radius < $best_radius} {
      set best $centres
      set best_radius $radius
    }
  }
  return [list $best $best_radius]
}

# the plain greedy cover bounds the search from above
set count 1
while {1} {
  lassign [farthest_order $points $count] order worst
  if {$worst <= $cover_radius} break
  set count [expr {$count < 16 ? $count * 2 : $count + 8}]
}
set low [expr {$count / 2}]
set high $count
set centres $order
while {$high - $low > 1} {
  set middle [expr {($low + $high) / 2}]
  lassign [refine $points [lrange $order 0 $middle-1] 12] trial radius
  if {$radius <= $cover_radius} {
    set high $middle
    set centres $trial
  } else {
    set low $middle
  }
}
set cover_groups [llength $centres]
puts [format "spares: %d groups reach every sample point within %.1f um (greedy alone: %d)" \
  $cover_groups [cover_radius $points $centres] $count]

# flops by clock, for the control units' extra groups and each group's clock
set domains [scan_domains]
set flop_places {}
dict for {clock flops} $domains {
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend flop_places [list [um $x] [um $y] $clock [$inst getName] [[$inst findITerm CLK] getNet]]
  }
}

# one more group at the centre of each control unit's flops in each clock
foreach unit $control_units {
  foreach clock {clk_core clk_ring} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach place $flop_places {
      lassign $place x y flop_clock name
      if {$flop_clock ne $clock || [string first "$unit/" [string map {\\ ""} $name]] != 0} continue
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {!$count} continue
    set target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set best ""
    set best_distance 1e9
    foreach point $points {
      set distance [expr {hypot([lindex $point 0] - [lindex $target 0], [lindex $point 1] - [lindex $target 1])}]
      if {$distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lappend centres $best
    puts [format "spares: group %d beside %s (%s, %d flops) at %.1f %.1f" [expr {[llength $centres] - 1}] \
      $unit $clock $count {*}$best]
  }
}

# the design is legalized first, and each spare then takes the free site nearest its group's centre
legalize_in_regions

set rows_at [dict create]
set used_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
    dict lappend used_at $y [list [$box xMin] [$box xMax]]
  }
}
dict for {y intervals} $used_at {
  dict set used_at $y [lsort -integer -index 0 $intervals]
}

proc free_site {width tx ty} {
  global rows_at used_at
  set best ""
  set best_distance 1e18
  set base [expr {$ty / 270 * 270}]
  for {set step -10} {$step <= 10} {incr step} {
    set y [expr {$base + $step * 270}]
    if {![dict exists $rows_at $y]} continue
    set used [expr {[dict exists $used_at $y] ? [dict get $used_at $y] : {}}]
    set cy [expr {$y + 135}]
    if {abs($cy - $ty) >= $best_distance} continue
    foreach segment [dict get $rows_at $y] {
      lassign $segment s0 s1
      if {$s1 < $tx - 12000 || $s0 > $tx + 12000} continue
      set start $s0
      foreach interval [concat $used [list [list $s1 $s1]]] {
        lassign $interval u0 u1
        if {$u1 <= $start} continue
        set end [expr {min($u0, $s1)}]
        if {$end - $start >= $width && $end > $tx - 12000 && $start < $tx + 12000} {
          set x [expr {max($start, min($end - $width, $tx - $width / 2))}]
          set x [expr {$s0 + ($x - $s0 + 53) / 54 * 54}]
          if {$x + $width > $end} {
            set x [expr {$s0 + ($end - $width - $s0) / 54 * 54}]
          }
          if {$x >= $start} {
            set distance [expr {hypot($x + $width / 2 - $tx, $cy - $ty)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $x $y]
            }
          }
        }
        set start [expr {max($start, $u1)}]
        if {$start >= $s1} break
      }
    }
  }
  return $best
}

# Whether a clock gate opens while its domain is in reset: the reset synchronizer's output register
# lies in the combinational fan-in of the gate's enable (mrtt_clock_gate ORs the reset into it). A
# spare flop behind such a gate samples its D in reset, so a metal change that gives it a synchronous
# reset (D = f & ~rst) clears it as its neighbours are cleared. Behind a gate that stays shut in reset
# (the skid buffers' entries, the status and report captures) it would keep an unknown state.
set opens_in_reset_cache [dict create]
proc opens_in_reset {clock_net} {
  global opens_in_reset_cache
  set key [$clock_net getName]
  if {[dict exists $opens_in_reset_cache $key]} {
    return [dict get $opens_in_reset_cache $key]
  }
  set enable ""
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      set enable [[$inst findITerm ENA] getNet]
    }
  }
  set found 0
  set queue [expr {$enable eq "" ? {} : [list $enable]}]
  set seen [dict create]
  while {[llength $queue] && !$found} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[$driver findITerm CLK] ne "NULL"} {
        # a register ends the cone; the reset synchronizers' last stage is the one sought
        if {[regexp {^u_(core|ring)_reset/released} [$driver getName]]} {
          set found 1
        }
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  dict set opens_in_reset_cache $key $found
  return $found
}

# The neighbourhood's clock: the clock net of most of the nine nearest flops, a clock gate's output
# that opens in reset ahead of the free-running clock. Spare flops on the free-running clock cost
# 1.4 uW each at TT in every mode, which took the idle power ratio over its limit. A gate that stays
# shut in reset is passed over for the free-running clock of the same domain.
proc local_clock {x y} {
  global flop_places
  set nearest {}
  foreach place $flop_places {
    lassign $place fx fy clock name net
    lappend nearest [list [expr {hypot($fx - $x, $fy - $y)}] $clock $net]
  }
  set votes [dict create]
  foreach entry [lrange [lsort -real -index 0 $nearest] 0 8] {
    lassign $entry distance clock net
    dict incr votes [list $clock $net [expr {[$net getName] ni {clk_core clk_ring}}]]
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
  foreach {key count} $ranked {
    lassign $key clock net gated
    if {$gated && [opens_in_reset $net]} {
      return $key
    }
  }
  lassign [lindex $ranked 0] clock
  global block
  return [list $clock [$block findNet $clock] 0]
}

# the clock gates that stay shut in reset, for the log
set shut_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net ne "NULL" && ![opens_in_reset $gated_net]} {
      lappend shut_gates [$gated_net getName]
    }
  }
}
puts "spares: [llength $shut_gates] clock gates stay shut in reset, no spare flop behind them: [lsort $shut_gates]"

set scan_enable [$block findNet scan_en]
set spare_cells {}
set spare_nets {}
set clock_counts [dict create]

set group 0
foreach centre $centres {
  lassign $centre gx gy
  set name [format spare_%02d $group]
  lassign [local_clock $gx $gy] clock clock_net gated
  dict incr clock_counts "$clock [expr {$gated ? "gated" : "free"}]"

  # flops first, then the rest by size
  set cells [dict create]
  set order {}
  foreach {kind master_name count} $spare_recipe {
    set master [$db findMaster $master_name]
    for {set index 1} {$index <= $count} {incr index} {
      lappend order [list [$master getWidth] $kind $index $master]
    }
  }
  foreach entry [lsort -integer -decreasing -index 0 $order] {
    lassign $entry width kind index master
    set site [free_site $width [expr {round($gx * $dbu)}] [expr {round($gy * $dbu)}]]
    if {$site eq ""} {
      utl::error FLW 91 "no free site for $name near [format {%.1f %.1f} $gx $gy]"
    }
    lassign $site x y
    set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend cells $kind $inst
    dict lappend used_at $y [list $x [expr {$x + $width}]]
    dict set used_at $y [lsort -integer -index 0 [dict get $used_at $y]]
  }

  # tie nets, flops on the neighbourhood's clock and on scan enable, outputs left open
  set high [odb::dbNet_create $block ${name}_one]
  set low [odb::dbNet_create $block ${name}_zero]
  [[dict get $cells tiehi] findITerm H] connect $high
  [[dict get $cells tielo] findITerm L] connect $low
  lappend spare_nets $high $low
  dict for {kind insts} $cells {
    foreach inst $insts {
      lappend spare_cells $inst
      if {$kind in {tiehi tielo}} continue
      if {$kind eq "flop"} {
        set output [odb::dbNet_create $block [$inst getName]_qn]
        [$inst findITerm QN] connect $output
        [$inst findITerm SI] connect $output
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect $clock_net
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm connect [expr {$kind in $tied_high ? $high : $low}]
      }
    }
  }
  incr group
}
global_connect

# Gates, tie cells and tie nets are kept from optimization. The flops stay free: a dont_touch flop
# stops the tree builder (ODB-0370), and stitching rewires its scan input.
set kept 0
foreach inst $spare_cells {
  if {[string match *_flop_* [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr kept
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
puts [format "spares: %d groups (%d for cover, %d at control units), %d cells, %d kept from optimization" \
  $group $cover_groups [expr {$group - $cover_groups}] [llength $spare_cells] $kept]
dict for {clock count} $clock_counts {
  puts "spares: $count groups with their flops on $clock"
}

# spares join the region they stand in, and nothing should move
set before [dict create]
foreach inst $spare_cells {
  dict set before [$inst getName] [$inst getLocation]
}
legalize_in_regions
check_placement -verbose
set moved 0.0
foreach inst $spare_cells {
  lassign [dict get $before [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr {max($moved, [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]])}]
}
puts [format "spares: legalization moved a spare by %.2f um at most" $moved]

# reach after legalization: the farthest sample point from a group's centre, plus the group's spread
set spread 0.0
set group_centres {}
for {set index 0} {$index < $group} {incr index} {
  set places {}
  foreach inst $spare_cells {
    if {![string match [format spare_%02d_* $index] [$inst getName]]} continue
    set box [$inst getBBox]
    lappend places [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set cx [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  foreach place $places {
    set spread [expr {max($spread, hypot([lindex $place 0] - $cx, [lindex $place 1] - $cy))}]
  }
  lappend group_centres [list $cx $cy]
}
set farthest 0.0
foreach point $points {
  lassign $point x y
  set nearest 1e9
  foreach centre $group_centres {
    set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
puts [format "spares: sample points within %.1f um of a group centre, cells within %.1f um of their centre" \
  $farthest $spread]

# The rule is judged for each kind on its own: the farthest sample point from the nearest spare of
# that kind, plus the slack from a sample point to any site near it. The sum of the two figures above
# bounds it from above, but takes the worst point and the most spread group together, wherever they are.
set kind_places [dict create]
foreach inst $spare_cells {
  regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind
  set box [$inst getBBox]
  dict lappend kind_places $kind [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set reach 0.0
set reach_kind ""
dict for {kind places} $kind_places {
  set farthest_kind 0.0
  foreach point $points {
    lassign $point x y
    set nearest 1e9
    foreach place $places {
      set nearest [expr {min($nearest, hypot([lindex $place 0] - $x, [lindex $place 1] - $y))}]
    }
    set farthest_kind [expr {max($farthest_kind, $nearest)}]
  }
  if {$farthest_kind + $sample_slack > $reach} {
    set reach [expr {$farthest_kind + $sample_slack}]
    set reach_kind $kind
  }
}
puts [format "spares: every sample point within %.1f um of a spare of each kind, reach at most %.1f um (%s; rule %.0f um)" \
  [expr {$reach - $sample_slack}] $reach $reach_kind $spare_reach]
if {$reach > $spare_reach} {
  utl::error FLW 90 "spares reach [format %.1f $reach] um ($reach_kind)"
}

report_design_area
save_stage 3_4_spares
