# usage: OUTLINE_FLOORPLAN=2_1_floorplan.odb [OUTLINE_DBS="later.odb ..."] openroad -no_init -no_splash -exit scripts/outline.tcl

set target_aspect 1.4
set aspect_tolerance 0.02
set target_utilization 52.0
set utilization_tolerance 1.0

set failures 0
proc verdict {ok} {
  global failures
  if {!$ok} {
    incr failures
  }
  return [expr {$ok ? "pass" : "fail"}]
}

set floorplan [expr {[info exists ::env(OUTLINE_FLOORPLAN)] ? $::env(OUTLINE_FLOORPLAN) : ""}]
set databases [expr {[info exists ::env(OUTLINE_DBS)] ? $::env(OUTLINE_DBS) : ""}]
if {$floorplan eq "" || ![file exists $floorplan]} {
  puts "outline: floorplan database '$floorplan' is missing"
  puts "OUTLINE FAIL"
  exit 1
}

# starting utilization on the floorplan database
read_db $floorplan
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# flops are counted at the size of the scan flop that replaces them after the grid is built
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master ne "NULL"} {
      set master $scan_master
    }
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set ok [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}]
puts [format "FIGURE start_utilization_pct %.2f" $utilization]
puts [format "outline: %s utilization %.2f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2), target %.0f%% within %.0f point" \
  [verdict $ok] $utilization $cell_area $macro_area $core_area $target_utilization $utilization_tolerance]

# die aspect on every database, and the spare cells that a later one holds
set start_utilization $utilization
set spare_area 0.0
set spare_source ""
foreach file [concat [list $floorplan] $databases] {
  if {![file exists $file]} {
    puts "outline: fail database $file is missing"
    incr failures
    continue
  }
  set other [odb::dbDatabase_create]
  odb::read_db $other $file
  set block [[$other getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set aspect [expr {$width / $height}]
  set ok [expr {abs($aspect / $target_aspect - 1) <= $aspect_tolerance}]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  if {$area > $spare_area} {
    set spare_area $area
    set spare_source [file tail $file]
  }
  puts [format "FIGURE die_aspect %.4f" $aspect]
  puts [format "outline: %s die %.3f x %.3f um, aspect %.4f, target %.1f within %.0f%% (%s)" \
    [verdict $ok] $width $height $aspect $target_aspect [expr {100 * $aspect_tolerance}] [file tail $file]]
  odb::dbDatabase_destroy $other
}

# the spare cells are placed after the floorplan and count towards the same target
if {$spare_source ne ""} {
  set utilization [expr {$start_utilization + 100 * $spare_area / $core_area}]
  set ok [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}]
  puts [format "FIGURE spare_utilization_pct %.2f" $utilization]
  puts [format "outline: %s utilization %.2f%% with the spare cells of %s (%.1f um2), target %.0f%% within %.0f point" \
    [verdict $ok] $utilization $spare_source $spare_area $target_utilization $utilization_tolerance]
}

if {$failures} {
  puts "OUTLINE FAIL"
  exit 1
}
puts "OUTLINE PASS"
exit 0
