source flow/common.tcl

read_physical_libraries
read_timing_libraries
read_verilog $build_dir/1_synth.v
link_design souris_mrtt
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}
proc snap {microns step} {
  return [expr {round($microns / $step) * $step}]
}

proc pin_track_y {inst y direction} {
  global dbu m4_offset m4_pitch
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set tracks [expr {([dbu $y] + $centre - $m4_offset) / double($m4_pitch)}]
    set tracks [expr {$direction > 0 ? ceil($tracks) : floor($tracks)}]
    return [expr {(int($tracks) * $m4_pitch + $m4_offset - $centre) / double($dbu)}]
  }
  utl::error FLW 18 "[$inst getName] has no signal pin"
}

# sizes
set utilization 0.52
set aspect 1.4
set margin 1.08
set site_width 0.054
set row_height 0.27
set halo 1.08
set channel 8.128
set tap_master TAPCELL_ASAP7_75t_L

# flops are counted at the size of the scan flop that replaces them after the grid is built
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# macros by master and by the generate index in their names
proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

set re_banks {}
foreach inst [macros_of fakeram_256x64] {
  if {![regexp {(?:g_bank\\?\[|re_bank_?)(\d+)} [$inst getName] -> index]} {
    utl::error FLW 10 "RE bank [$inst getName] has no bank index"
  }
  lappend re_banks [list $index $inst]
}
set re_banks [lmap entry [lsort -integer -index 0 $re_banks] {lindex $entry 1}]
set profile_bank [macros_of fakeram7_256x32]
set results_bank [macros_of fakeram7_128x64]
if {[llength $re_banks] != 8 || [llength $profile_bank] != 1 || [llength $results_bank] != 1} {
  utl::error FLW 11 "expected 8 RE banks, one profile bank and one results bank"
}

set bank_width [expr {[[[lindex $re_banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $re_banks 0] getMaster] getHeight] / double($dbu)}]
set pair_width [expr {2 * $bank_width + $channel}]

# The outline was sized at the RTL freeze for 52% utilization at aspect 1.4, with the taps that a
# first pass needed, and stays fixed since; later netlists only report the core they would need.
set frozen_core_width 206.442
set frozen_core_height 146.880
set tap_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
  set core_height [expr {(-2 * $margin * ($aspect - 1) + sqrt(pow(2 * $margin * ($aspect - 1), 2) + 4 * $aspect * $core_area)) / (2 * $aspect)}]
  set core_height [expr {floor($core_height / $row_height) * $row_height}]
  set core_width [expr {floor(($aspect * ($core_height + 2 * $margin) - 2 * $margin) / $site_width) * $site_width}]
  if {$pass == 0} {
    puts [format "floorplan: the netlist alone would size the core at %.3f x %.3f um" $core_width $core_height]
  }

  # the outline is the one frozen with the RTL, the modem's slot for the block
  set core_width $frozen_core_width
  set core_height $frozen_core_height
  if {$core_width < 4 * $pair_width + 2 * $halo} {
    utl::error FLW 12 "core width $core_width um cannot hold the RE bank row"
  }
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

  # RE banks: four face-to-face pairs flush with the south-west corner, left bank mirrored
  set core_x0 $margin
  set core_y0 $margin
  set core_x1 [expr {$margin + $core_width}]
  set core_y1 [expr {$margin + $core_height}]
  # bank pins are reached only by a via from an M5 track just outside the pin edge, and
  # detailed routing finds none when that track is more than about 16 nm away, so the row
  # starts 8 nm inside an M5 track and the pair pitch is a whole number of M5 pitches
  set m5_offset [dbu 0.012]
  set m5_pitch [dbu 0.048]

  # M4 is right-way and on-grid only, so the macros' M4 pins must lie on M4 tracks: a pin between
  # two tracks was reached by a jog that broke the rectangle-only and end-of-line rules at every
  # results-bank pin. Each macro's y is the nearest one that puts its first pin's centre on a track.
  set m4_offset [dbu 0.012]
  set m4_pitch [dbu 0.048]
  if {[dbu $pair_width] % $m5_pitch} {
    utl::error FLW 16 "bank pair pitch $pair_width um is not a whole number of M5 pitches"
  }
  set first_edge [expr {[dbu [expr {$core_x0 + $bank_width}]] + [dbu 0.008] - $m5_offset}]
  set first_edge [expr {int(ceil($first_edge / double($m5_pitch))) * $m5_pitch + $m5_offset - [dbu 0.008]}]
  set band_x0 [expr {$first_edge / double($dbu) - $bank_width}]
  set channels {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set left_x [expr {$band_x0 + $pair * $pair_width}]
    set right_x [expr {$left_x + $bank_width + $channel}]
    set bank_y [pin_track_y [lindex $re_banks 0] $core_y0 1]
    place_macro -macro_name [[lindex $re_banks [expr {2 * $pair}]] getName] -location [list $left_x $bank_y] -orientation MY -exact
    place_macro -macro_name [[lindex $re_banks [expr {2 * $pair + 1}]] getName] -location [list $right_x $bank_y] -orientation R0 -exact
    lappend channels [list [expr {$left_x + $bank_width + $halo}] $core_y0 [expr {$right_x - $halo}] [expr {$core_y0 + $bank_height}]]
  }

  # profile bank at the north edge above the array, results bank at the north-east corner; their
  # pins are on the west edge, which lies 8 nm east of an M5 track as for the RE banks (at 10 and
  # 24 nm from the nearest track, the router found no access to them)
  set profile_master [[lindex $profile_bank 0] getMaster]
  set profile_x [snap [expr {($core_x0 + $core_x1 - [$profile_master getWidth] / double($dbu)) / 2}] $site_width]
  set profile_x [expr {(int(round(([dbu $profile_x] - $m5_offset - [dbu 0.008]) / double($m5_pitch))) * $m5_pitch + $m5_offset + [dbu 0.008]) / double($dbu)}]
  set profile_y [pin_track_y [lindex $profile_bank 0] [expr {$core_y1 - [$profile_master getHeight] / double($dbu)}] -1]
  place_macro -macro_name [[lindex $profile_bank 0] getName] -location [list $profile_x $profile_y] -orientation R0 -exact

  set results_master [[lindex $results_bank 0] getMaster]
  set results_x [expr {$core_x1 - [$results_master getWidth] / double($dbu)}]
  set results_x [expr {(int(floor(([dbu $results_x] - $m5_offset - [dbu 0.008]) / double($m5_pitch))) * $m5_pitch + $m5_offset + [dbu 0.008]) / double($dbu)}]
  set results_y [pin_track_y [lindex $results_bank 0] [expr {$core_y1 - [$results_master getHeight] / double($dbu)}] -1]
  place_macro -macro_name [[lindex $results_bank 0] getName] -location [list $results_x $results_y] -orientation R0 -exact

  # halos keep rows and cells clear of every macro edge
  foreach inst [concat $re_banks $profile_bank $results_bank] {
    $inst setPlacementStatus FIRM
    $inst setHalo [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo] 0
  }

  tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

  set tap_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      incr tap_count
      if {$pass == 0} {
        odb::dbInst_destroy $inst
      }
    }
  }
  if {$pass == 0} {
    foreach inst [concat $re_banks $profile_bank $results_bank] {
      $inst setPlacementStatus NONE
    }
  }
  set tap_master_object [[ord::get_db] findMaster $tap_master]
  set tap_area [expr {$tap_count * [$tap_master_object getWidth] * [$tap_master_object getHeight] / double($dbu * $dbu)}]
}
source $platform_dir/openRoad/make_tracks.tcl

set total_area [expr {$cell_area + $macro_area + $tap_area}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, %d taps %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area $tap_count $tap_area [expr {100 * $total_area / ($core_width * $core_height)}]]

# feeder of each TRP row fenced into the channel of its bank pair
set feeder_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*?feeder[^/]*)/} [$inst getName] -> prefix]} {
    dict lappend feeder_cells $prefix $inst
  }
}
set feeders {}
dict for {prefix insts} $feeder_cells {
  set numbers [regexp -all -inline {\d+} $prefix]
  if {![llength $numbers]} {
    utl::error FLW 13 "feeder $prefix has no row index"
  }
  lappend feeders [list [lindex $numbers end] $prefix]
}
set feeders [lsort -integer -index 0 $feeders]
if {[llength $feeders] != 4} {
  utl::error FLW 14 "expected four row feeders, found [llength $feeders]"
}
foreach entry $feeders channel_box $channels {
  lassign $entry row prefix
  set region [odb::dbRegion_create $block feeder_channel_$row]
  $region setRegionType INCLUSIVE
  lassign $channel_box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region feeder_$row]
  foreach inst [dict get $feeder_cells $prefix] {
    $group addInst $inst
  }
}

# correlator rows as vertical strips above their bank pairs, so samples run north from the feeder
# and twiddles east across the strips; each strip is as tall as its cells need at 60% density
set row_cells [dict create]
set row_area [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_array/g_row\\\[(\d+)\\\]} [$inst getName] -> row]} {
    dict lappend row_cells $row $inst
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[dict exists $row_area $row]} {
      set area [expr {$area + [dict get $row_area $row]}]
    }
    dict set row_area $row $area
  }
}
if {[dict size $row_cells] != 4} {
  utl::error FLW 15 "expected four correlator rows, found [dict size $row_cells]"
}
# the strips leave a lane of eight rows along the top of the bank row, where the ingest's write bus,
# its mid-span register and the repair buffers of its long nets can stand: cells outside the regions
# have no other legal place within reach of the banks
set write_bus_lane [expr {8 * $row_height}]
set strip_bottom [expr {$core_y0 + $bank_height + $halo + $write_bus_lane}]
for {set row 0} {$row < 4} {incr row} {
  set strip_x0 [expr {$band_x0 + $row * $pair_width}]
  set strip_x1 [expr {$strip_x0 + $pair_width}]
  set strip_height [expr {[dict get $row_area $row] / 0.6 / $pair_width}]
  set strip_top [snap [expr {$strip_bottom + $strip_height}] $row_height]
  set region [odb::dbRegion_create $block array_row_$row]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $strip_x0] [dbu $strip_bottom] [dbu $strip_x1] [dbu $strip_top]
  set group [odb::dbGroup_create $region array_row_$row]
  foreach inst [dict get $row_cells $row] {
    $group addInst $inst
  }
  puts [format "floorplan: correlator row %d strip at x %.3f to %.3f, y %.3f to %.3f um" $row $strip_x0 $strip_x1 $strip_bottom $strip_top]
}

# the write bus register and its clock gate at mid-span of the bank row, in the lane: left to the
# placer, its flops spread over half the die and their leaf clock net exceeded the clock-pin slew limit
set register_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(bank_write(_address|_data)?\\\[|u_write_bus_gate/)} [$inst getName]]} {
    lappend register_cells $inst
  }
}
set register_flops [llength [lsearch -all -regexp [lmap inst $register_cells {[$inst getMaster] getName}] {^DFF}]]
if {$register_flops != 80} {
  utl::error FLW 17 "expected 80 write bus flops, found $register_flops"
}
set mid_span [expr {$band_x0 + 2 * $pair_width}]
set register_x0 [snap [expr {$mid_span - 15}] 0.054]
set register_x1 [snap [expr {$mid_span + 15}] 0.054]
set register_y0 [expr {$strip_bottom - $write_bus_lane}]
set region [odb::dbRegion_create $block write_bus_register]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $register_x0] [dbu $register_y0] [dbu $register_x1] [dbu $strip_bottom]
set group [odb::dbGroup_create $region write_bus_register]
foreach inst $register_cells {
  $group addInst $inst
}
puts [format "floorplan: write bus register (%d cells) at x %.3f to %.3f, y %.3f to %.3f um" [llength $register_cells] $register_x0 $register_x1 $register_y0 $strip_bottom]

# M7 bands for the modem's RF-interface buses: three equal vertical bands, one in each third of the
# core, that together hold at least a third of the die's M7 tracks
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [expr {[$m7 getPitch] / double($dbu)}]
set die_tracks [llength [[$block findTrackGrid $m7] getGridX]]
set band_tracks [expr {(($die_tracks + 2) / 3 + 2) / 3}]
set band_width [expr {$band_tracks * $m7_pitch}]
puts [format "floorplan: %d M7 tracks over the die, %d in each band" $die_tracks $band_tracks]
for {set band 0} {$band < 3} {incr band} {
  set center [expr {$core_x0 + ($band + 0.5) * $core_width / 3}]
  set x0 [snap [expr {$center - $band_width / 2}] $m7_pitch]
  set obstruction [odb::dbObstruction_create $block $m7 [dbu $x0] 0 [dbu [expr {$x0 + $band_width}]] [dbu $die_height]]
  puts [format "floorplan: M7 band %d at x %.3f to %.3f um" $band $x0 [expr {$x0 + $band_width}]]
}

# Pins by interface, at the places of release 1.1's pin map: the modem top level takes the macro in the
# same slot. The map holds one shape a port; the supply straps that it lists come from the grid.
set pin_map [open constraints/souris_mrtt_pins.csv]
set placed_pins 0
while {[gets $pin_map line] >= 0} {
  lassign [split $line ,] record name direction layer x0 y0 x1 y1 edge
  if {$record eq "die"} {
    if {abs($x1 - $die_width) > 0.001 || abs($y1 - $die_height) > 0.001} {
      utl::error FLW 19 "the pin map's die $x1 x $y1 um differs from the floorplan's"
    }
  }
  if {$record ne "pin" || $edge eq "inside"} continue
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr placed_pins
}
close $pin_map
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed_pins != $signal_ports} {
  utl::error FLW 20 "the pin map places $placed_pins pins for $signal_ports signal ports"
}
puts "floorplan: $placed_pins pins placed from the pin map"

save_stage 2_1_floorplan
