# functional mode after scan stitching, read after souris_mrtt_func.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# scan inputs
# each scan_in drives the scan input of its chain's first flop, which scan_en holds unselected here;
# the path is still timed, with half the core period as on the other north-edge inputs, against the
# clock of its chain: chains 0 to 18 hold clk_core flops and chain 19 the clk_ring flops
set core_scan_in {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
}
set_input_delay {*}$core -max 470 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_input_delay {*}$ring -max 470 [get_ports {scan_in[19]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[19]}]
