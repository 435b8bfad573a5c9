source flow/common.tcl
source flow/corners.tcl

load_corner_stage $build_dir/5_1_grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} {
  utl::error FLW 60 "5_1_grt.odb has no global routes"
}

detailed_route -output_drc $build_dir/5_2_route_drc.rpt -output_maze $build_dir/5_2_maze.log \
  -drc_report_iter_step 4 -verbose 1

# ASAP7's technology LEF has no antenna rules, so the check is expected to find nothing
set antenna_rounds 0
while {[check_antennas -report_file $build_dir/5_2_antennas.rpt] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $build_dir/5_2_route_drc.rpt -verbose 1
  incr antenna_rounds
}
if {![design_is_routed]} {
  utl::error FLW 61 "the design has unrouted nets"
}
report_design_area

save_stage 5_2_route
