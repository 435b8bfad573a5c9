# usage: SLVT_DB=database.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl

set limit_pct 32.0

if {![info exists ::env(SLVT_DB)] || ![file exists $::env(SLVT_DB)]} {
  puts "slvt_share: no database given in SLVT_DB"
  puts "SLVT SHARE FAIL"
  exit 1
}
read_db $::env(SLVT_DB)
set block [ord::get_db_block]

# placed standard cells without taps, fill and decap
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  if {![$inst isPlaced]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "slvt_share: no placed standard cell in $::env(SLVT_DB)"
  puts "SLVT SHARE FAIL"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "FIGURE slvt_share_pct %.2f" $share]
puts [format "slvt_share: %d SLVT of %d placed standard cells, limit %.0f%%" $slvt $cells $limit_pct]
if {$share <= $limit_pct} {
  puts "SLVT SHARE PASS"
  exit 0
}
puts "SLVT SHARE FAIL"
exit 1
