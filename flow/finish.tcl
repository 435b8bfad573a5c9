source flow/common.tcl
source flow/corners.tcl

load_corner_stage $build_dir/5_4_eco.odb

# filler only: decap cells placed after routing can break spacing to the wires; a gap takes the
# filler of its neighbours' threshold voltage
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_supplies
check_placement -verbose

# the database and DEF go out before extraction, which drops the router's patches
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
save_stage 6_final

# final figures on extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef
check_stitched_constraints
report_clock_tree_figures
report_timing_figures
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set cells 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "final: %d placed cells, %.1f um2 without fill and taps" $cells $cell_area]
