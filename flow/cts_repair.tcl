source flow/common.tcl
source flow/corners.tcl

load_corner_stage $build_dir/4_0_tree.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# port budgets against the built tree
legalize_in_regions
estimate_parasitics -placement

report_clock_tree_figures
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup and hold at both corners
# slew and capacitance keep a fifth in hand: extraction of the routed nets read up to 41% above the
# estimate that repair had cleared
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -setup_margin 5
legalize_in_regions
check_placement -verbose

estimate_parasitics -placement
check_stitched_constraints
report_clock_tree_figures
report_timing_figures
report_design_area

save_stage 4_1_cts
