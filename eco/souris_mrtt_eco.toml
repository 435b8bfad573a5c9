# Release 1.1: the REPORT queue fix applied as a functional ECO to the release 1.0.1 layout. The same
# locked limits as the release configuration; the design is the patched copy that `make eco-copy` writes,
# the synthesis netlist that of the patched RTL, and the layout the ECO's (eco/eco.mk).
include = "signoff/souris_mrtt.limits.toml"
name = "souris_mrtt-eco"
design = "build/eco/design.json"
patience = 4

[vars]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/layout/6_final.odb"
gds = "build/eco/layout/6_final.gds"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

# the released database; only the cells listed below may be added or removed
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cdc/_2137_"]
reason = "the REPORT queue patch changes the D input of u_cdc/report_echo[1] only, and its old reset AND gate u_cdc/_2137_ (NOR2) is left without a load and removed; the three new cells (eco_report_queue_1 to _3) add no flop"

# Bounds derived from the patch before the layout run: eco/cone.py on the resynthesized netlist gives
# three cells added, one removed, and nine nets whose pins change (three new, five that gain or lose a
# pin, and the old D net, which loses its last pins and goes). A first bound of eight left out the net
# that goes, which the figure counts as rerouted (runs/eco-layout-1.rst).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 9

[[mode]]
name = "func"
sdc = ["constraints/souris_mrtt_func.sdc", "constraints/souris_mrtt_func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/souris_mrtt_shift.sdc"]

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

# scan chains are stitched between scan_in and the scan_en gate of scan_out after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database; functional mode holds scan_en and test_mode at 0"

# clock-domain crossings and asynchronous inputs, as in the release configuration
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.meta"]
modes = ["func"]
reason = "asynchronous core reset pin into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.meta"]
modes = ["func"]
reason = "asynchronous ring reset pin into its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_flag", "u_cdc.ring_flag", "u_cdc.u_core_flag_sync.q", "u_cdc.u_ring_flag_sync.q"]
reason = "reset handshake: each in-reset flag and its returned answer pass a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.start_toggle", "u_cdc.clear_toggle", "u_cdc.report_toggle", "u_cdc.status_request", "u_cdc.status_taken"]
gated_by = ["u_cdc.core_hold", "u_cdc.ring_hold"]
reason = "command, status-request and status-acknowledge toggles pass two-flop synchronizers that the handshake resets clear"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg", "u_ring.report_first", "u_ring.report_last", "u_cdc.status_held"]
reason = "configuration, report range and status are held while their toggle is in flight and captured on the synchronized toggle"
