source flow/common.tcl

load_stage $build_dir/2_3_scan.odb

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# timing-driven placement at the slow corner; the feeder channels are fenced by their regions
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

estimate_parasitics -placement
check_constraints
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1

save_stage 3_place
