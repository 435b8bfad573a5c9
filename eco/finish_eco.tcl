# Functional ECO, third stage: the routed ECO database checked and written out as the ECO's final
# database, DEF and netlist, then extracted and timed at both corners. Nothing is repaired here: a
# timing or electrical miss that the change brings stops the stage. Environment: ECO_OUT, ECO_PREFIX.
source flow/common.tcl
source flow/corners.tcl

set out $::env(ECO_OUT)

load_corner_stage $out/5_5_eco_route.odb

check_supplies
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 96 "the ECO database has unrouted nets"
}
if {[check_antennas -report_file $out/6_final_antennas.rpt]} {
  utl::error FLW 97 "the ECO's wires break antenna rules"
}

# the database and DEF go out before extraction, which drops the router's patches
write_def $out/6_final.def
write_verilog $out/6_final.v
write_db $out/6_final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner slow $out/6_final.spef
read_spef -corner fast $out/6_final.spef
check_stitched_constraints
report_clock_tree_figures
report_timing_figures
# the paths through the new cells, named by the plan's prefix (ECO_PREFIX)
set new_outputs [get_pins -hierarchical $::env(ECO_PREFIX)*/Y]
report_checks -path_delay max -corner slow -through $new_outputs -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -through $new_outputs -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set failures {}
foreach corner {slow fast} {
  if {[sta::worst_slack -corner $corner -max] < 0} {
    lappend failures "setup at $corner"
  }
  if {[sta::worst_slack -corner $corner -min] < 0} {
    lappend failures "hold at $corner"
  }
}
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
  lappend failures "slew or capacitance"
}
if {[llength $failures]} {
  utl::error FLW 98 "the ECO database misses: [join $failures {, }]"
}
puts "eco: the ECO database is routed and meets timing at both corners"
