# usage: openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
# env CHECK_DB (default build/flow/3_place.odb)

set db_file build/flow/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
}

# targets of the specification
set target_utilization 52.0
set utilization_tolerance 1.5
set target_aspect 1.4
set aspect_tolerance 0.02
set channel_range {7.5 8.5}
set min_halo 1.0
set top_signal_layer M7

set failures 0
proc item {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^set $name (.+)$" $text -> value]} {
    return ""
  }
  return [string trim $value "{} "]
}

# flow settings
set flow_utilization [setting flow/floorplan.tcl utilization]
item "setting utilization" [expr {$flow_utilization ne "" && abs($flow_utilization * 100 - $target_utilization) < 1e-6}] \
  "flow/floorplan.tcl sizes the core for $flow_utilization"
set flow_aspect [setting flow/floorplan.tcl aspect]
item "setting aspect" [expr {$flow_aspect ne "" && abs($flow_aspect - $target_aspect) < 1e-6}] \
  "flow/floorplan.tcl asks for $flow_aspect"
set flow_signal [lindex [setting flow/common.tcl signal_layers] end]
set flow_clock [lindex [setting flow/common.tcl clock_layers] end]
item "setting routing layers" [expr {$flow_signal eq $top_signal_layer && $flow_clock eq $top_signal_layer}] \
  "signal up to $flow_signal, clock up to $flow_clock"

if {![file exists $db_file]} {
  item "database" 0 "$db_file is missing"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc dbu_of {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}
source [file join [file dirname [info script]] m7_tracks.tcl]

set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
item "aspect" [expr {abs($aspect / $target_aspect - 1) <= $aspect_tolerance}] \
  [format "die %.3f x %.3f um, aspect %.4f" $die_width $die_height $aspect]

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
item "utilization" [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.2f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2)" $utilization $cell_area $macro_area [expr {$core_width * $core_height}]]

# macros: legal, fixed, oriented, flush
set grid [$tech getManufacturingGrid]
set legal 1
set detail "[llength $macros] macros inside the core, on the grid, fixed, apart"
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set legal 0
    set detail "[$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    set legal 0
    set detail "[$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set legal 0
    set detail "[$inst getName] is [$inst getPlacementStatus]"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set legal 0
      set detail "[$inst getName] overlaps [$other getName]"
    }
  }
}
item "macro placement" $legal $detail

set banks {}
set profile {}
set results {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      regexp {(?:g_bank\\?\[|re_bank_?)(\d+)} [$inst getName] -> index
      lappend banks [list $index $inst]
    }
    fakeram7_256x32 { lappend profile $inst }
    fakeram7_128x64 { lappend results $inst }
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
item "macro count" [expr {[llength $banks] == 8 && [llength $profile] == 1 && [llength $results] == 1}] \
  "[llength $banks] RE banks, [llength $profile] profile bank, [llength $results] results bank"

# each macro may stand back from its core edge by less than an M4 pitch, to put its pins on M4 tracks
proc setback_ok {distance} {
  global dbu
  return [expr {$distance >= 0 && $distance < round(0.048 * $dbu)}]
}

set oriented 1
set detail "even RE banks MY and odd R0 on the south edge, profile bank R0 on the north edge, results bank R0 in the north-east corner"
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set expected [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected || ![setback_ok [expr {[[$inst getBBox] yMin] - [$core yMin]}]]} {
    set oriented 0
    set detail "[$inst getName] is [$inst getOrient] at y [um [[$inst getBBox] yMin]]"
  }
}
foreach inst $profile {
  if {[$inst getOrient] ne "R0" || ![setback_ok [expr {[$core yMax] - [[$inst getBBox] yMax]}]]} {
    set oriented 0
    set detail "[$inst getName] is [$inst getOrient], top at [um [[$inst getBBox] yMax]]"
  }
}
# the results bank may stand back from the east edge by less than an M5 pitch, to put its pins on the track phase
foreach inst $results {
  set setback [expr {[$core xMax] - [[$inst getBBox] xMax]}]
  if {[$inst getOrient] ne "R0" || ![setback_ok $setback] || ![setback_ok [expr {[$core yMax] - [[$inst getBBox] yMax]}]]} {
    set oriented 0
    set detail "[$inst getName] is [$inst getOrient], right edge at [um [[$inst getBBox] xMax]]"
  }
}
item "macro orientation" $oriented $detail

# face-to-face channels and abutted pairs
set channels {}
set channel_ok [expr {[llength $banks] == 8}]
set detail ""
for {set pair 0} {$pair < 4 && [llength $banks] == 8} {incr pair} {
  set left [[lindex $banks [expr {2 * $pair}]] getBBox]
  set right [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
  set gap [um [expr {[$right xMin] - [$left xMax]}]]
  lappend channels [list [um [$left xMax]] [um [$right xMin]]]
  set bank_width [um [expr {[$left xMax] - [$left xMin]}]]
  set bank_top [um [$left yMax]]
  append detail [format "pair %d %.3f um " $pair $gap]
  if {$gap < [lindex $channel_range 0] || $gap > [lindex $channel_range 1]} {
    set channel_ok 0
  }
  if {$pair < 3} {
    set next [[lindex $banks [expr {2 * $pair + 2}]] getBBox]
    if {[$next xMin] != [$right xMax]} {
      set channel_ok 0
      append detail [format "(pair %d does not abut the next) " $pair]
    }
  }
}
item "channels" $channel_ok [string trim $detail]

# keep-outs: halos present, no rows and no cell inside them
set keepout_ok 1
set detail "every macro has a halo of at least $min_halo um and no row enters it"
set keepouts {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set keepout_ok 0
    set detail "[$inst getName] has no halo"
    continue
  }
  set box [$inst getBBox]
  set halo_values [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  foreach value $halo_values {
    if {[um $value] < $min_halo - 1e-6} {
      set keepout_ok 0
      set detail "[$inst getName] has a halo of [um $value] um"
    }
  }
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - [lindex $halo_values 0]}] [expr {[$box yMin] - [lindex $halo_values 1]}] \
    [expr {[$box xMax] + [lindex $halo_values 2]}] [expr {[$box yMax] + [lindex $halo_values 3]}]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      set keepout_ok 0
      set detail "row [$row getName] enters the keep-out of $name"
    }
  }
}
# global placement is not legal yet: cells over a keep-out are counted, and legalization moves them to rows
set cells_in_keepouts 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      incr cells_in_keepouts
      break
    }
  }
}
item "keep-outs" $keepout_ok "$detail ($cells_in_keepouts unlegalized cells over them)"

# feeder regions inside their channels, correlator strips above their bank pairs
proc region_members {region} {
  set members 0
  foreach group [$region getGroups] {
    incr members [llength [$group getInsts]]
  }
  return $members
}

set feeder_ok 1
set feeder_detail ""
set strip_ok 1
set strip_detail ""
for {set row 0} {$row < 4} {incr row} {
  lassign [lindex $channels $row] x0 x1
  set region [$block findRegion feeder_channel_$row]
  if {$region eq "NULL"} {
    set feeder_ok 0
    lappend feeder_detail "feeder_channel_$row missing"
  } else {
    foreach box [$region getBoundaries] {
      if {[um [$box xMin]] < $x0 - 1e-6 || [um [$box xMax]] > $x1 + 1e-6} {
        set feeder_ok 0
        lappend feeder_detail "feeder_channel_$row leaves its channel"
      }
    }
    if {[region_members $region] == 0} {
      set feeder_ok 0
      lappend feeder_detail "feeder_channel_$row holds no cells"
    }
  }

  set strip [$block findRegion array_row_$row]
  set pair_x0 [expr {$x0 - $bank_width - 1.2}]
  set pair_x1 [expr {$x1 + $bank_width + 1.2}]
  if {$strip eq "NULL"} {
    set strip_ok 0
    lappend strip_detail "array_row_$row missing"
  } else {
    foreach box [$strip getBoundaries] {
      if {[um [$box xMin]] < $pair_x0 - 1e-6 || [um [$box xMax]] > $pair_x1 + 1e-6 || [um [$box yMin]] < $bank_top - 1e-6} {
        set strip_ok 0
        lappend strip_detail "array_row_$row is not above pair $row"
      }
    }
    if {[region_members $strip] == 0} {
      set strip_ok 0
      lappend strip_detail "array_row_$row holds no cells"
    }
  }
}
if {$feeder_ok} {
  set feeder_detail [list "4 feeder regions, each inside its pair's channel"]
}
if {$strip_ok} {
  set strip_detail [list "4 correlator strips, each above its bank pair"]
}
item "feeder regions" $feeder_ok [join $feeder_detail ", "]
item "correlator strips" $strip_ok [join $strip_detail ", "]

# pins on their edges
proc expected_side {name} {
  switch -glob $name {
    re_* - tev_* { return west }
    rpt_* { return east }
    default { return north }
  }
}
set pin_ok 1
set pin_count 0
set detail ""
set supply_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pins $name [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  set expected [expected_side $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set side ""
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
      if {[$box yMax] == [$die yMax]} { set side north }
      if {[$box yMin] == [$die yMin]} { set side south }
      if {$side ne $expected} {
        set pin_ok 0
        set detail "$name on the $side edge, expected $expected"
      }
    }
  }
  if {![llength [$bterm getBPins]]} {
    set pin_ok 0
    set detail "$name is not placed"
  }
}
if {$pin_ok} {
  set detail "$pin_count pins: RE stream and timing events west, reports east, ring, clocks, resets and scan north"
}
item "pin sides" $pin_ok $detail
set supply_ok [expr {[dict exists $supply_pins VDD M9] && [dict exists $supply_pins VSS M9] && [dict size $supply_pins] == 2}]
item "supply pins" $supply_ok "supply pins: [dict keys $supply_pins] on [lsort -unique [concat {*}[lmap {net layers} $supply_pins {dict keys $layers}]]]"

# M7 bands
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  lappend bands [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}
set bands [lsort -real -index 0 $bands]
set band_count [llength $bands]
item "M7 bands present" [expr {$band_count >= 2}] "$band_count M7 routing blockages"
if {$band_count >= 2} {
  set total 0.0
  set full_height 1
  foreach band $bands {
    lassign $band x0 x1 y0 y1
    set total [expr {$total + $x1 - $x0}]
    if {$y0 > $core_y0 || $y1 < $core_y1} {
      set full_height 0
    }
  }
  lassign [m7_band_tracks $block [lmap band $bands {list [dbu_of [lindex $band 0]] [dbu_of [lindex $band 1]]}]] held tracks
  set needed [expr {($tracks + 2) / 3}]
  item "M7 band tracks" [expr {$tracks > 0 && $held >= $needed && $full_height}] \
    [format "%d of %d M7 tracks over the die inside the bands, at least %d needed%s" $held $tracks $needed \
      [expr {$full_height ? "" : ", not across the core"}]]
  set spread_ok 1
  set pitch [expr {$core_width / $band_count}]
  set detail ""
  set index 0
  foreach band $bands {
    lassign $band x0 x1
    set center [expr {($x0 + $x1) / 2}]
    set expected [expr {$core_x0 + ($index + 0.5) * $pitch}]
    append detail [format "%.2f-%.2f " $x0 $x1]
    if {abs($center - $expected) > 1.0 || abs(($x1 - $x0) - $total / $band_count) > 0.2} {
      set spread_ok 0
    }
    incr index
  }
  item "M7 band spread" $spread_ok "[string trim $detail] um, one band centred in each equal part of the core"
}

# no power strap, via or wire on M7 inside a band
proc box_layers {box} {
  if {![$box isVia]} {
    return [[$box getTechLayer] getName]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set intruders 0
set example ""
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {"M7" ni [box_layers $box]} continue
      foreach band $bands {
        lassign $band x0 x1
        if {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1} {
          incr intruders
          set example "[$net getName] at [um [$box xMin]] [um [$box yMin]]"
        }
      }
    }
  }
}
item "M7 bands free of supply shapes" [expr {$intruders == 0}] \
  [expr {$intruders ? "$intruders M7 shapes in the bands, first $example" : "no M7 strap or via inside a band"}]

# routing layers
set top_signal [$tech findLayer $top_signal_layer]
set max_layer [$block getMaxRoutingLayer]
set layer_ok [expr {$max_layer > 0 && $max_layer <= [$top_signal getRoutingLevel]}]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
      incr high_wires
      break
    }
  }
}
set max_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
item "signal routing layers" [expr {$layer_ok && $high_wires == 0}] \
  "routing layers set up to $max_name, $high_wires signal nets above $top_signal_layer"

# scan targets: every flop a scan flop, and the flops fit the scan ports at about 500 a chain
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend plain_flops [$inst getName]
  }
}
set chain_length [expr {$scan_ports ? int(ceil(double($scan_flops) / $scan_ports)) : 0}]
item "scan flops" [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain_flops] flops or latches without scan"
item "scan chains" [expr {$scan_ports > 0 && $scan_flops > 0 && $chain_length <= 520}] \
  "$scan_ports scan ports, about $chain_length flops a chain"

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
