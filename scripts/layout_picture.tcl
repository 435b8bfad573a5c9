# usage: DB=routed.odb OUT=boxes.txt openroad -no_init -no_splash -exit scripts/layout_picture.tcl
# one line per die, M7 band, macro, cell and signal pin, coordinates in um

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(OUT) w]

proc box_um {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

puts $out "die [box_um [$block getDieArea]]"

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    puts $out "band [box_um $box]"
  }
}

# fill, taps and end caps carry no logic
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match "ENDCAP*" $type]} continue
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $out "$kind [box_um [$inst getBBox]] [$inst getSourceType] [string map {\\ {}} [$inst getName]]"
}

# the supply pins are M9 straps over the whole core
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [box_um $box] [$bterm getName]"
    }
  }
}
close $out
