source flow/common.tcl
source flow/corners.tcl

read_db $build_dir/6_final.odb

# The M7 bands are routing blockages in the database, and the stock abstract would write them as M7
# obstructions, which closes the bands to the modem's buses at the top. They leave this session's copy
# of the block before the abstract is written; nothing routed lies in them, so the abstract shows
# them free. Occupied layers are not bloated.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] ne $m7} continue
  odb::dbObstruction_destroy $obstruction
  incr removed
}
if {!$removed} {
  utl::error FLW 88 "no M7 band obstruction found in 6_final.odb"
}
puts "abstract: $removed M7 band obstructions left out"
write_abstract_lef $build_dir/6_final.lef
