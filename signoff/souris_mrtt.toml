include = "signoff/souris_mrtt.limits.toml"
design = "design.json"
patience = 4

[vars]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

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

# scan chains are stitched between scan_in and the scan_en gate of scan_out after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database; functional mode holds scan_en and test_mode at 0"

# clock-domain crossings and asynchronous inputs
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
from = ["u_cdc.start_toggle", "u_cdc.clear_toggle", "u_cdc.report_toggle", "u_cdc.status_request", "u_cdc.status_taken", "u_cdc.slot_request", "u_cdc.slot_taken"]
gated_by = ["u_cdc.core_hold", "u_cdc.ring_hold", "u_cdc.core_flag", "u_cdc.u_core_answer_sync.q"]
reason = "command, status and SLOT_COUNT request and acknowledge toggles pass two-flop synchronizers that the handshake resets clear; the SLOT_COUNT request synchronizer is also cleared while the core's in-reset flag or its answer is 1"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg", "u_ring.report_first", "u_ring.report_last", "u_cdc.status_held", "u_cdc.slot_held"]
reason = "configuration, report range, status and SLOT_COUNT are held while their toggle is in flight and captured on the synchronized toggle"
