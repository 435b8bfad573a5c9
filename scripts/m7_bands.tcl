# usage: M7_DB=routed.odb M7_LEF=abstract.lef openroad -no_init -no_splash -exit scripts/m7_bands.tcl

set band_layer M7

set failures 0
proc result {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "m7_bands: [expr {$ok ? "pass" : "fail"}] $text"
}

foreach name {M7_DB M7_LEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "m7_bands: no file given in $name"
    puts "M7 BANDS FAIL"
    exit 1
  }
}
read_db $::env(M7_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer $band_layer]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# bands: the M7 routing blockages drawn by the floorplan
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set bands [lsort -integer -index 0 $bands]
puts "FIGURE m7_bands [llength $bands]"
result [expr {[llength $bands] > 0}] "[llength $bands] M7 bands: [join [lmap band $bands {format "x %.3f to %.3f" [um [lindex $band 0]] [um [lindex $band 2]]}] ", "] um"

# the bands hold at least a third of the M7 tracks over the die
source [file join [file dirname [info script]] m7_tracks.tcl]
lassign [m7_band_tracks $block [lmap band $bands {list [lindex $band 0] [lindex $band 2]}]] held tracks
set needed [expr {($tracks + 2) / 3}]
puts "FIGURE m7_band_tracks $held"
puts "FIGURE m7_die_tracks $tracks"
result [expr {$tracks > 0 && $held >= $needed}] "$held of $tracks M7 tracks over the die inside the bands, at least $needed needed"

proc band_of {x0 y0 x1 y1} {
  global bands
  foreach band $bands {
    lassign $band bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return $band
    }
  }
  return ""
}

proc on_band_layer {layers} {
  global band_layer
  return [expr {$band_layer in $layers}]
}

# a via counts on M7 when either of its layers is M7
proc via_layers {via} {
  if {$via eq "NULL"} {
    return {}
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set intruders [dict create]
set examples [dict create]
proc intruder {kind net x0 y0 x1 y1} {
  global intruders examples
  if {[band_of $x0 $y0 $x1 $y1] eq ""} return
  dict incr intruders $kind
  if {![dict exists $examples $kind]} {
    dict set examples $kind [format "%s at %.3f %.3f" $net [um $x0] [um $y0]]
  }
}

# routed wires and vias of signal and clock nets, decoded path by path; a segment
# is widened by half the layer width on every side, a via covers its own box
proc wire_shapes {net wire} {
  global m7
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set point {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set point {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set next [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $point] && $layer eq $m7} {
        set half [expr {[$m7 getWidth] / 2}]
        lassign $point x0 y0
        lassign $next x1 y1
        intruder wire [$net getName] [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]
      }
      set point $next
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {[on_band_layer [via_layers $via]] && [llength $point]} {
        set box [$via getBBox]
        lassign $point x y
        intruder via [$net getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_RECT && $layer eq $m7 && [llength $point]} {
      # the Tcl binding cannot return a patch's offsets, so a patch counts as a box of one M7
      # pitch around its point, which can only widen what is found
      set reach [$m7 getPitch]
      lassign $point x y
      intruder wire [$net getName] [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]
    }
  }
}

set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    wire_shapes $net $wire
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layers [via_layers [$box getTechVia]]
        if {![llength $layers]} {
          set layers [via_layers [$box getBlockVia]]
        }
      } else {
        set layers [[$box getTechLayer] getName]
      }
      if {[on_band_layer $layers]} {
        intruder "special wire" [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# block pins and fill
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        intruder pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[$fill getTechLayer] ne $m7} continue
  set rect [$fill getRect]
  intruder fill fill [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

set count 0
dict for {kind number} $intruders {
  incr count $number
}
puts "FIGURE m7_band_shapes $count"
if {$count} {
  set text [join [lmap kind [dict keys $intruders] {format "%d %s (first %s)" [dict get $intruders $kind] $kind [dict get $examples $kind]}] ", "]
  result 0 "M7 shapes inside the bands: $text"
} else {
  result 1 "no M7 wire, via, pin or fill inside a band ($routed_nets routed signal and clock nets)"
}

# abstract: no M7 pin or obstruction inside a band
set handle [open $::env(M7_LEF)]
set lines [split [read $handle] "\n"]
close $handle
set macro ""
set section ""
set layer ""
set size {}
set lef_shapes 0
set lef_example ""
set lef_units $dbu
foreach line $lines {
  set words [regexp -all -inline {[^\s;]+} $line]
  if {![llength $words]} continue
  set keyword [lindex $words 0]
  if {$macro eq ""} {
    if {$keyword eq "DATABASE" && [lindex $words 1] eq "MICRONS"} {
      set lef_units [lindex $words 2]
    }
    if {$keyword eq "MACRO" && [lindex $words 1] eq [$block getName]} {
      set macro [lindex $words 1]
    }
    continue
  }
  switch -- $keyword {
    SIZE {
      set size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set section "pin [lindex $words 1]"
      set layer ""
    }
    OBS {
      set section obstruction
      set layer ""
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT - POLYGON {
      if {$layer ne $band_layer || $section eq ""} continue
      set numbers [lsearch -all -inline -regexp [lrange $words 1 end] {^-?[0-9.]+$}]
      if {[lindex $words 1] eq "MASK"} {
        set numbers [lrange $numbers 1 end]
      }
      set xs {}
      set ys {}
      foreach {x y} $numbers {
        lappend xs [expr {round($x * $dbu) + [$die xMin]}]
        lappend ys [expr {round($y * $dbu) + [$die yMin]}]
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      if {[band_of [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]] ne ""} {
        incr lef_shapes
        if {$lef_example eq ""} {
          set lef_example "$section: RECT [lrange $words 1 end]"
        }
      }
    }
    END {
      if {[lindex $words 1] eq $macro} break
      if {$section eq "obstruction" && [llength $words] == 1} {
        set section ""
      }
      if {[string match "pin *" $section] && [lindex $words 1] eq [lindex $section 1]} {
        set section ""
      }
    }
  }
}
if {$macro eq ""} {
  result 0 "$::env(M7_LEF) holds no macro [$block getName]"
} else {
  set die_size [list [um [$die dx]] [um [$die dy]]]
  set same_size [expr {[llength $size] == 2 && abs([lindex $size 0] - [lindex $die_size 0]) < 0.001 && abs([lindex $size 1] - [lindex $die_size 1]) < 0.001}]
  result $same_size "abstract size [join $size " by "] um, die [join $die_size " by "] um"
  puts "FIGURE m7_band_lef_shapes $lef_shapes"
  result [expr {$lef_shapes == 0}] [expr {$lef_shapes ? "$lef_shapes M7 pin or obstruction shapes of the abstract inside the bands (first $lef_example)" : "the abstract shows every band free on M7"}]
}

if {$failures} {
  puts "M7 BANDS FAIL"
  exit 1
}
puts "M7 BANDS PASS"
exit 0
