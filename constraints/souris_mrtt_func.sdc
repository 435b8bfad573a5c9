# functional mode: clk_core at 1.0625 GHz, clk_ring at 200 MHz, times in ps and loads in fF

# clocks
create_clock -name clk_core -period 941.176 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 150 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# test controls
# scan shift and the reset bypass are off in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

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

# re stream
set_input_delay {*}$core -max 380 [get_ports {re_tdata[*] re_tvalid re_tlast re_tuser[*]}]
set_input_delay {*}$core -min 0 [get_ports {re_tdata[*] re_tvalid re_tlast re_tuser[*]}]
set_output_delay {*}$core -max 380 [get_ports re_tready]
set_output_delay {*}$core -min 0 [get_ports re_tready]

# timing events
set_input_delay {*}$core -max 420 [get_ports {tev_data[*] tev_valid}]
set_input_delay {*}$core -min 0 [get_ports {tev_data[*] tev_valid}]
set_output_delay {*}$core -max 420 [get_ports tev_ready]
set_output_delay {*}$core -min 0 [get_ports tev_ready]

# report stream
set_input_delay {*}$core -max 470 [get_ports rpt_ready]
set_input_delay {*}$core -min 0 [get_ports rpt_ready]
set_output_delay {*}$core -max 470 [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$core -min 0 [get_ports {rpt_data[*] rpt_valid}]

# register ring
set_input_delay {*}$ring -max 2500 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 2500 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# scan ports
# scan_in has a budget only in shift mode; scan_out is held at 0 here by scan_en
set_output_delay {*}$core -max 380 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# resets
set bound 941.176
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$ring 0 [get_ports rst_ring_n]

# the reset pins are asynchronous and enter only the two-flop reset synchronizers, so the wire is bounded by one core period and has no hold check
set_max_delay -ignore_clock_latency $bound -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# clock domain crossings
# every crossing passes a two-flop synchronizer or a toggle handshake with held data, so it is bounded by one core period and has no hold check
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
