source flow/common.tcl
source flow/corners.tcl

# one corner a session: with several loaded, the fast model takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
read_db $build_dir/6_final.odb
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_spef $build_dir/6_final.spef

# The model is written from the functional SDC without its driving cell, which the timer would
# otherwise count into every arc from an input, the clock ports included; the integrating level
# applies its own drivers.
set view_sdc $build_dir/souris_mrtt_$corner.sdc
set source [open $sdc_file]
set target [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell *" $line]} continue
  puts $target $line
}
close $source
close $target
set ::clock_tree_built 1
set sdc_file $view_sdc
read_constraints
read_scan_constraints

write_timing_model -library_name souris_mrtt_$corner $build_dir/souris_mrtt_$corner.lib
puts "timing model: $build_dir/souris_mrtt_$corner.lib"
