# scan shift mode: both clock ports at 100 MHz, times in ps and loads in fF

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 150 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# test controls
# the scan chains shift, every clock gate is held open and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so they take twice the margin
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# core ports, scan included
# the stitch puts the clk_ring chain last, so scan port pair 19 shifts with clk_ring
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {re_tdata[*] re_tvalid re_tlast re_tuser[*] tev_data[*] tev_valid rpt_ready scan_en test_mode} $core_scan_in]]
set core_outputs [get_ports [concat {re_tready tev_ready rpt_data[*] rpt_valid} $core_scan_out]]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register ring
set_input_delay {*}$ring -max 3000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 3000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring -max 3000 [get_ports {scan_in[19]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max 3000 [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[19]}]

# resets
set bound 941.176
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$ring 0 [get_ports rst_ring_n]

# the reset pins are asynchronous, and with the synchronizers bypassed they drive the reset trees directly; the tester moves them
# at least half a shift period away from a clock edge, so the wire is bounded by half the shift period and has no hold check
set_max_delay -ignore_clock_latency 5000 -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# clock domain crossings
# every crossing passes a two-flop synchronizer or a toggle handshake with held data, so it is bounded by one core period and has no hold check
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
