# usage: FAULT=slvt|outline|m7_wire|m7_narrow|m7_abstract FAULT_DB=in.odb FAULT_OUT=out openroad -no_init -no_splash -exit scripts/plant_fault.tcl
# writes a database, or an abstract for m7_abstract, that the matching own check must reject

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

switch $::env(FAULT) {
  slvt {
    # every RVT and LVT cell that has an SLVT twin takes it
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
    }
    puts "plant_fault: $swapped cells swapped to SLVT"
  }
  outline {
    # the die grows by a tenth in width around the same core
    set die [$block getDieArea]
    set width [expr {round([$die dx] * 1.1)}]
    set wider [odb::new_Rect]
    $wider init [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]
    $block setDieArea $wider
    puts "plant_fault: die widened to [expr {double($width) / $dbu}] um"
  }
  m7_wire {
    # one signal wire on M7 straight across the first band
    set m7 [[ord::get_db_tech] findLayer M7]
    set band ""
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $m7} {
        set band $box
        break
      }
    }
    if {$band eq ""} {
      utl::error FLW 30 "no M7 band to plant a wire in"
    }
    set net ""
    foreach candidate [$block getNets] {
      if {[$candidate getSigType] eq "SIGNAL" && [$candidate getWire] eq "NULL"} {
        set net $candidate
        break
      }
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $m7 ROUTED
    set y [expr {([$band yMin] + [$band yMax]) / 2 / 144 * 144}]
    $encoder addPoint [expr {[$band xMin] - 2 * $dbu}] $y
    $encoder addPoint [expr {[$band xMax] + 2 * $dbu}] $y
    $encoder end
    puts "plant_fault: M7 wire of [$net getName] across the band at x [expr {double([$band xMin]) / $dbu}] um"
  }
  m7_narrow {
    # the last band narrowed until the bands hold one M7 track fewer than a third of the die's
    source [file join [file dirname [info script]] m7_tracks.tcl]
    set m7 [[ord::get_db_tech] findLayer M7]
    set bands {}
    set last ""
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $m7} continue
      lappend bands [list [$box xMin] [$box xMax]]
      if {$last eq "" || [$box xMin] > [[$last getBBox] xMin]} {
        set last $obstruction
      }
    }
    if {$last eq ""} {
      utl::error FLW 32 "no M7 band to narrow"
    }
    lassign [m7_band_tracks $block $bands] held tracks
    set cut [expr {$held - ($tracks + 2) / 3 + 1}]
    set box [$last getBBox]
    odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [expr {[$box xMax] - $cut * [$m7 getPitch]}] [$box yMax]
    odb::dbObstruction_destroy $last
    puts "plant_fault: band at x [expr {double([$box xMin]) / $dbu}] um narrowed by $cut M7 pitches"
  }
  m7_abstract {
    # the stock abstract keeps the bands' routing blockages as M7 obstructions
    write_abstract_lef $::env(FAULT_OUT)
    puts "plant_fault: stock abstract written to $::env(FAULT_OUT)"
    exit 0
  }
  default {
    utl::error FLW 31 "unknown fault $::env(FAULT)"
  }
}
write_db $::env(FAULT_OUT)
