kind = "block"
kit = "asap7"

# planned size ceiling: twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_256x32 = 1.0, fakeram7_128x64 = 1.0 }

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_ring"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# functional port budgets
[[timing.port]]
name = ["re_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["tev_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan inputs in functional mode, held unselected by scan_en; half the core period, as on the other north-edge ports
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.470]

# scan shift port budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput: one 64-lag profile of four TRPs over 2,048 REs, scaled to four lag columns
[[goal]]
figure = "profile_cycles_per_16_passes"
value = "bench_profile_cycles * 16 / bench_profile_passes"
max = 33500

# outline at RTL freeze: 1.4:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 31100
