# functional mode after scan stitching, read after souris_mrtt_func.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# scan inputs
# each scan_in drives the scan input of its chain's first flop, which scan_en holds unselected here;
# the path is still timed, as a core input with the RE stream's budget
set_input_delay {*}$core -max 380 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
