source flow/common.tcl
source flow/corners.tcl

# one corner a session: with several loaded, the fast model takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_OUT)
read_db $build_dir/6_final.odb
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_spef $build_dir/6_final.spef

# The model is written without the SDC's driving cells and output loads, which the top level gives
# itself. The timer counts an input's driving cell into every arc from that input, the clock ports
# included, and a model timed at the SDC's output load adds the top level's load to it a second time.
# VIEW_DRIVING_CELL=1 keeps the driving cells, for the integration check's fault only.
set left_out {set_load}
if {!([info exists ::env(VIEW_DRIVING_CELL)] && $::env(VIEW_DRIVING_CELL))} {
  lappend left_out set_driving_cell
}
foreach command $left_out {
  set skipped($command) 0
  rename $command sdc_$command
  proc $command {args} "incr ::skipped($command)"
}
set ::clock_tree_built 1
read_stitched_constraints
foreach command $left_out {
  rename $command {}
  rename sdc_$command $command
  if {!$skipped($command)} {
    utl::error FLW 76 "no $command found in $sdc_file"
  }
  puts "timing model: $skipped($command) $command commands left out"
}
set_propagated_clock [all_clocks]

set model $views_dir/souris_mrtt_$corner.lib
write_timing_model -library_name souris_mrtt_$corner $model
puts "timing model: $model"
