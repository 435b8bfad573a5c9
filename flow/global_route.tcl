source flow/common.tcl
source flow/corners.tcl

load_corner_stage $build_dir/4_1_cts.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# the M7 bands are obstructions in the database, so no adjustment stands in for them
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3-M7 0.25
pin_access

global_route -congestion_iterations 50 -congestion_report_file $build_dir/5_1_congestion.rpt -verbose

# repair against the routed estimate, rerouting only the nets that changed
estimate_parasitics -global_routing
report_timing_figures
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
legalize_in_regions
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 0
global_route -start_incremental
legalize_in_regions
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_timing.rpt

estimate_parasitics -global_routing
check_stitched_constraints
report_clock_tree_figures
report_timing_figures
report_design_area
write_guides $build_dir/5_1_route.guide

save_stage 5_1_grt
