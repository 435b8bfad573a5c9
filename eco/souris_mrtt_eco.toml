include = "signoff/souris_mrtt.limits.toml"
name = "souris_mrtt-eco"
design = "build/eco/design.json"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# the design's bench holds twelve runs at most, so the REPORT queue runs come as a second bench
[[extra_bench]]
top = "souris_mrtt_tb"
files = ["build/eco/tb/souris_mrtt_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=report_queue +reports=2", "+test=report_queue +reports=3", "+test=report_advance"]
