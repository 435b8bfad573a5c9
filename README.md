# souris-mrtt

souris-mrtt is the multi-RTT measurement engine of an NR positioning handset
modem. It takes PRS resource elements from the FFT, correlates each TRP's
2,048 REs against 64 zoomed delay lags in a 4 x 3 output-stationary PE array,
finds the interpolated first path, corrects it by the uplink timing advance in
force at the occasion and accumulates the receive-minus-transmit time per TRP.
It is one flat ASAP7 macro (`souris_mrtt`) at 1.0625 GHz with ten SRAM macros,
configured over the modem's 8-bit register ring at 200 MHz.

![layout](runs/souris_mrtt.png)

Release 2.2's routed macro of run 29-2 (`make picture`): the eight RE banks
along the south edge in face-to-face pairs with the row feeders between them,
the four correlator rows above them, the profile bank at the north edge and
the results bank in the north-east corner. Cells are coloured by unit, the 85
spare groups are ringed in magenta, the three hatched strips are the M7 bands
kept free for the modem's RF-interface buses, and the ticks on the die edge
are the pins by interface. runs/layout.png shows M2 to M7 of the stream.

## Status

Release 2.2 is a base-layer revision of release 2.1 on a new layout. Its RTL
holds the core's side of the SLOT_COUNT handshake in reset until the ring
has answered the core reset, so that the register's value is in force from
the end of every core reset, that of a write acknowledged as the reset
begins included (interface, Resets and Timing events). It keeps release
2.1's die, pins and pin order. The release notes (doc/release_notes.rst)
give every change.

Release 2.2 is signed off. The release run `signoff run --release` on a
clean clone of 5640189 gave SIGNOFF PASS with 29 checks passed, the record
check included (run release-6). The layout is run 29-2's, whose signoff run
gave SIGNOFF PASS with 28 checks passed (signoff-29-2, commit 29b15b2).
signoff/pending is empty.

- The bench holds twelve runs. ta_queue ends with the slot_count occasions,
  the last of them behind a core reset of 3 clk_core cycles that begins as
  the ring acknowledges a SLOT_COUNT write of 40, with 10240 in force
  before it; `+test=slot_count +after=core_reset_short` runs that part
  alone. On release 2.1's RTL both fail with the occasion's Rx-Tx 19,744
  Tc/16 off (16 x N_TA 1234), while the other eleven runs pass (`make
  bench-released-2.1`, run bench-29-released-1). On release 2.2's RTL all
  twelve pass (the bench check of signoff-29-2), and the core reset of
  that part ends 26.85 ns after rst_core_n rises, within the interface's 5
  clk_ring and 5 clk_core cycles (29.71 ns), which the bench checks (`make
  bench-reset-end-fault` shows that check failing, run bench-29-fault-1).
- The layout was built by `make route gds abstract images picture
  FLOW_THREADS=8` from an empty build folder on a clean clone: the stages
  up to placement in run 29-1 (commit e9ea7c6), where the spare stage's
  check stopped, and the spare stage onwards in run 29-2 (commit 45b3fb5),
  whose earlier stages have the same inputs by content. The spare stage now
  judges the 20 um rule for each kind of spare on its own; its earlier sum
  of the worst sample point and the most spread group read 20.6 um on this
  placement, where the spares reach every point within 17.4 um. The ECO
  stage found nothing to repair in either pass (runs/release-2.2-layout.rst).
- `make signoff` then ran the signoff run, which failed crossings alone
  (signoff-29-1, commit 8d3c0a2), so `make signoff` ended with exit status
  1: the SLOT_COUNT request synchronizer's new clear was not yet named under
  its crossing's gated_by. With it named, `signoff run --record` alone
  passed (signoff-29-2). The own checks pass on the
  final database (own-29-1), the M7-band, pin-map and spare-check faults
  fail as required (faults-29-1), and `make integration` passes on views
  written from it (integration-29-1). runs/release-2.2-MANIFEST.txt was
  written by `make views` on the clean clone of the release run, from the
  same database.
- No ECO or metal-change script was written for release 2.2: the fault was
  mended in rtl/ and laid out anew. The ECO tools of release 1.1 run at
  commit 836a755 (`make eco-all`), outside the build and CI of main.

### Releases and how each is rebuilt

| Release | What it is | Commit | Command from a clean checkout |
|---|---|---|---|
| 2.2 | new base layers: the core's side of the SLOT_COUNT handshake held in reset until the ring has answered the core reset, 85 spare groups, release 2.1's footprint and pin map | main (figures from 29b15b2, release run at 5640189) | `make signoff`; the release run is `signoff run signoff/souris_mrtt.toml --release` on its result |
| 2.1 | new base layers: fixes B1 and B2 of the design review's Release 2.0 reading in the RTL, M7 bands of a third of the tracks (B3), 85 spare groups, release 2.0's footprint and pin map | 4e8f42b (figures from f0a8eb9, release run at 095ef2c) | `git checkout 4e8f42b && make signoff` |
| 2.0 | new base layers: the REPORT queue of 1.1 in the RTL, fixes A2, A3 and A4 of the design review's Release 1.1 reading, 85 spare groups, release 1.1's footprint and pin map | 7d2c41c (figures from 7fe53b6, release run at 0ecb727) | `git checkout 7d2c41c && make signoff` |
| 1.1 | release 1.0.1's layout with the REPORT queue fix as an all-layer ECO | 836a755 | `git checkout 836a755 && make eco-all`; the release run is `make eco-signoff SIGNOFF_ARGS=--release` |
| 1.0.1 | release 1.0's layout with new hand-off views | 836a755 | `git checkout 836a755 && make signoff` |
| 1.0 | the first layout | 836a755 | as 1.0.1: the database is byte-identical |

Each rebuild begins with an empty build/ (which may be a link to a folder
elsewhere). Release 1.1's `make eco-all` builds release 1.0.1's layout first
and checks its digest against runs/release-1.0.1-MANIFEST.txt. The release
notes (doc/release_notes.rst) give what changed in each release, the README
of commit 4e8f42b holds release 2.1's full figure table, that of commit
7d2c41c release 2.0's, and that of commit 836a755 those of releases 1.0 to
1.1.

### Release 2.2 figures

Figures from the signoff run signoff-29-2 at commit 29b15b2, from the own
checks and integration check on the same layout (own-29-1,
integration-29-1, commit 8d3c0a2), and from the release run
release-6 at commit 5640189 on that layout. Release 2.1's figures (signoff-27-2,
own-27-2, own-27-3) are given for comparison; runs/release-2.2-layout.rst
compares them further.

| Target | Limit | Release 2.2 | Release 2.1 | Source |
|---|---|---|---|---|
| Throughput, profile cycles scaled to 16 passes | at most 33,500 | 32,807 (45,110 in 22 passes) | 32,807 | signoff goals, run signoff-29-2 |
| Die, outline and pins | release 2.1's die, ports, pin shapes and pin order; aspect 1.4 | 208.602 x 149.040 um (31,090 um²), aspect 1.3996; 270 ports as in the pin map, 0 differences | the same | own checks outline and pin-map-check, run own-29-1 |
| Utilization | 52% within 1 point at the floorplan, spares counted | 51.78% at the floorplan, 52.28% with the spare cells (151.2 um²); 53.78% after the tree and repair | 51.84%, 52.34%, 54.03% | own check outline, run own-29-1; signoff placement, run signoff-29-2 |
| Bench runs, RTL and netlists | all pass | 12 of 12 runs on the RTL (16 items), and on the synthesized and final netlists | 12 of 12 | signoff bench and gatesim, run signoff-29-2 |
| RTL line and branch coverage | 90% | 98.98% lines, 98.16% branches | the same | signoff coverage, run signoff-29-2 |
| Mutants caught | 85% and 70% in control | 28 of 30 (93.3%), 17 of 20 in control (85%) | the same | signoff mutants, run signoff-29-2 |
| Cells | near 50,000; synthesized logic at most 150,000 | 65,523 synthesized (60,808 logic), 68,556 placed, 1,105 of them spares | 65,711 (60,945), 69,510 | signoff size and placement, run signoff-29-2 |
| Equivalence | every register proved | the final netlist equals the synthesized one at every register (9,839), output and macro input; against the RTL 132 of 9,920 registers rest on 64 random runs of 20,000 cycles, with no difference | 132 of 9,912 on random runs | signoff equiv and rtl, run signoff-29-2 |
| Setup, functional mode, SS / TT / FF | 0 ps | +72.0 / +191.5 / +251.0 ps | +43.1 / +167.9 / +234.2 ps | signoff slack, run signoff-29-2 |
| Hold, functional mode, SS / TT / FF | 0 ps | +13.4 / +12.6 / +3.8 ps | +21.8 / +15.7 / +8.3 ps | signoff slack, run signoff-29-2 |
| Setup and hold, shift mode, SS / TT / FF | 0 ps | setup +685.5 / +765.2 / +808.8 ps; hold as in functional mode | setup +658.5 / +757.9 / +810.4 ps | signoff slack, run signoff-29-2 |
| Port registers near the mean clock arrival | 5% of the period (47.1 ps) | clk_core within 33.9 ps at SS (mean 367.0 ps), clk_ring within 11.5 ps | 41.0 ps, 10.1 ps | signoff clocks, run signoff-29-2 |
| Clock-pin slew at TT | 60 ps | 41.8 ps | 37.0 ps | signoff clocks, run signoff-29-2 |
| Slew and capacitance | Liberty's (320 ps, 23.04 fF) | worst 287.2 ps and 11.12 fF, none over | 257.0 ps, 15.16 fF | signoff electrical, run signoff-29-2 |
| Routing | no marker, no short | 0 rule violations, 0 shorts, 0 of 68,571 nets open; 375,367 um, 673,169 vias | 0, 0, 0; 376,776 um | signoff routing, run signoff-29-2 |
| DRC, LVS | no class beyond a stock block's | DRC 0 in the 63 windows drawn (42,141 markers of 17 stock rules not judged); LVS clean, 0 of 68,573 nets open | the same, 43,021 stock markers | signoff drc and lvs, run signoff-29-2 |
| Static IR drop per rail, power | 3% | VDD 1.51% (10.5 mV), VSS 1.54% (10.8 mV) at 64.91 mW | 1.43%, 1.45% at 64.93 mW | signoff ir and power, run signoff-29-2 |
| SLVT share of placed cells | at most 32% | 18.07% | 17.34% | own check slvt-share, run own-29-1 |
| Idle and one-TRP power at TT | 15% and 50% of full load | idle 14.34%, one TRP 44.57%, of 22.25 mW | 14.30%, 44.54% of 22.28 mW | own check power-ratios, run own-29-1 |
| Scan chains | all flops shift | all 9,878 flops (170 spare flops) on 20 chains shift: 19 on clk_core of 493 or 494, 1 on clk_ring of 508 | the same | own check scan-shift, run own-29-1 |
| Spare cells | 1 to 2% of the logic cells, every function within 20 um of every cell | 1,105 cells in 85 groups, 1.64% of 67,451 logic cells and 1.56% of their area; every placed cell within 17.2 um of a spare of each function; every spare flop behind a gate that opens in reset or on a free-running clock | 1.62%, 1.55%, 17.2 um | own check spare-check, run own-29-1 |
| M7 bands | a third of the M7 tracks over the die, free of the block's shapes | 1,089 of 3,260 track positions (at least 1,087); 0 shapes in the bands and in the abstract | the same | own check m7-bands, run own-29-1 |
| Four-state | no unknown control output after reset | 1,804 cycles, none | the same | own check fourstate, run own-29-1 |
| Views against flat timing | never optimistic; SDC views within 1 ps | Liberty never optimistic beyond 0.002 ps and pessimistic within its tolerance; SDC views within 1.0 ps | the same | make integration, run integration-29-1 |
| CI | about 20 minutes | 15 steps pass in 17 min 15 s, the bench on release 2.1's RTL added | 14 steps, 14 min 30 s | `.ci/run` on a clean clone of e84aad1, run ci-30-1 |

Every run is listed in [runs/runs.csv](runs/runs.csv) with its record in
runs/. runs/release-2.2-layout.rst records release 2.2's layout runs with
their figures against release 2.1, and runs/signoff.csv holds the figures that
the last recorded signoff run wrote.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `mrtt_pkg.sv` holds LAG_COLS |
| models/ | behavioural models of the three SRAM macros |
| tb/ | the self-checking top-level testbench, the four-state bench and the scan-shift bench |
| model/ | the bit-exact reference model and its self-checks |
| tests/cases/ | test cases generated by `tests/cases/generate.py`, and the reverse patches that give releases 1.1, 2.0 and 2.1's RTL |
| constraints/ | SDC for the func and shift modes, and for the functional scan inputs once stitched; release 1.1's pin map |
| flow/ | synthesis settings and the own OpenROAD stages, the spare stage (flow/spares.tcl) and the ECO stage among them |
| scripts/ | own checks, CI script, pin map, spare map and picture scripts |
| signoff/ | sign-off configuration, locked limits and open items (signoff/pending) |
| doc/ | specification, interface, design review, integration notes, clock tree, release notes |
| eco/ | tools for the next layout ECO: the changed registers' cone copy, routing with every other wire held, the held-layout check |
| runs/ | run table, run records, pictures, report excerpts and the release manifests of the views |

## Tools

The project needs the machine's `signoff` command (sign-off, which judges
every check), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and
Python 3 with numpy and pytest, and the klayout module of `$PYTHON_EXE`. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, lint and its fault, case reproducibility, four-state run and its fault, `signoff run --only lock,design,bench,coverage,mutants`, the bench on release 1.1's, 2.0's and 2.1's RTL, the stream-close run at LAG_COLS 3 and 5, synthesis, floorplan and placement, `signoff run --early` on the placed database, and the floorplan check and its fault |
| `make signoff` | rebuilds to GDS with the spare and ECO stages, the abstract and the pictures, then runs `signoff run --record` over every check in both modes, `make views integration`, and the own checks (scripts/signoff.sh) |
| `make function` | the function checks under signoff |
| `make place` | synthesis through global placement in build/flow |
| `make spares stitch cts grt eco eco-last route` | the spare groups, scan stitch, clock tree, global route, the ECO stage on the extracted routed database, its second pass on its own result, and finish, each saving its database |
| `make gds abstract images picture` | the GDS, the LEF abstract and the layout pictures |
| `make views` | the hand-off views in build/views with the spare map and a manifest (doc/integration.rst) |
| `make integration` | the views read as the top level reads them, in fresh sessions from build/views and the kit alone, and compared with flat timing; `make integration-fault` shows it failing on eight bad view sets |
| `make bench-released` | the release bench's REPORT queue, CLEAR-ordering, slot-wait and ring-framing runs on release 1.1's RTL (tests/cases/release-1.1-rtl.patch): the runs of faults A2, A3 and A4 must fail, the REPORT queue runs pass |
| `make bench-released-2.0` | the bench on release 2.0's RTL (tests/cases/release-2.0-rtl.patch, written by `make bench-released-patch RELEASE=2.0`): the runs and parts of faults B1 and B2 must fail, each on its own message, and every other run pass |
| `make bench-released-2.1` | the bench on release 2.1's RTL (tests/cases/release-2.1-rtl.patch, written by `make bench-released-patch RELEASE=2.1`): ta_queue and `+test=slot_count +after=core_reset_short` must fail in the short core reset under the SLOT_COUNT write, and every other run pass |
| `make bench-reset-end-fault` | the short-reset run on an RTL whose ring sends SLOT_COUNT two clk_ring cycles late must fail the bench's bound on the end of the core reset |
| `make bench-stream-close` | the stream_close run on rtl/ at LAG_COLS 3 and 5 |
| `make pin-map-check` | the abstract against release 1.1's pin map, which releases 2.0 and 2.1 keep (constraints/souris_mrtt_pins.csv, written by `make pin-map` from release 1.1's abstract, which the floorplan also reads to place the pins); `make pin-map-fault` must fail |
| `make spare-check DB=...` | spare count, functions, ties, open outputs, clocks and the 20 um reach on a database; `make spare-check-fault` must fail on five bad databases |
| `make lint` | Verilator lint of the RTL with the kit's ICG model read in place; waivers in scripts/lint.vlt; `make lint-fault` must fail |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan-target check on the placed database, the M7 band track count among them; `make check-floorplan-fault` must fail on bands one track short of a third |
| `make fourstate` | the four-state Icarus run (no control output unknown after reset) |
| `make own-checks DB=... LEF=...` | scan-shift, slvt-share, power-ratios, outline, m7-bands and spare-check on a database; each has a `-fault` target that must fail |
| `make power-breakdown DB=...` | idle, one-TRP and full-load power by group and unit, from the traces of the last power-ratios run |
| `make cases` | regenerates tests/cases from the model |

build/ may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Open items

signoff/pending is empty. What was not run or stays weak:

- The release layout comes from runs 29-1 and 29-2 at two commits, the
  second taking the stages up to placement over by content from the same
  build folder. Release 2.2 has not been rebuilt from an empty build/ in one
  run at a single commit, as run 28 rebuilt release 2.1 byte for byte.
- The ECO stage found nothing to repair in run 29. Where its held-wire route
  keeps a marker for three rounds it routes every signal net again, and
  nothing times those wires until the signoff run (run 27's first pass); the
  second pass (`make eco-last`) repairs what that leaves with held wires,
  but would fall back to a full route the same way.
- No metal-only change has been made with the spares yet; the method in the
  integration notes (Metal-only changes) and signoff's base_layers keep have
  not been run on this layout. Two spare groups on clk_core have their flops
  on the free-running clock, since the nearest flops there sit behind gates
  whose enable the reset does not reach.
- DRC ran on the 63 of the die's 315 windows that signoff draws; 42,141
  markers of 17 rules that stock blocks break too were not judged.
- Hold closes with +3.8 ps at FF with the SDC's derates, on the write data
  of RE bank 2's SRAM, whose timing view is typical only, and the clk_core
  port registers lie within 33.9 ps of the mean arrival at SS against a
  limit of 47.1 ps. The views hold that variation, so the top level adds no
  margin of its own for the block.
- Power and IR drop use the SRAMs' Liberty and the limits' macro figures, and
  the SRAMs' timing views are typical only, so paths through them are
  estimates. The rtl check proves all but 132 of 9,920 registers' next
  states, which rest on 64 random runs with no difference.
- Five mutants survive: a results-bank write bit that nothing reads, the
  unreachable negative Rx-Tx clamp, and three whose effect no port shows
  (runs/mutants-3-survivors.rst); no better test could be written for them.
- The bench's SLOT_COUNT case after power-up runs in ta_queue after a reset
  of both domains, since the bench allows twelve runs; a true power-up case
  runs only in `make bench-released-2.0`, as `+test=slot_count
  +after=power_up`, on both RTLs. The core_reset_now case catches a core that
  leaves reset before SLOT_COUNT has arrived only because its TA command
  reaches the timeline in the second cycle of a six-cycle window, at one
  clock phase. The case behind a short core reset under the SLOT_COUNT
  write likewise runs at one phase of the two clocks, with one pulse of 3
  clk_core cycles whose fall comes 5.9 to 6.8 ns ahead of byte 7; the
  other lengths and leads were not run in the bench.
- No run observes the core's configuration copy between a core reset and
  the next START, so the bench passes with that copy's gate left out of the
  reset (design review, G1).
- The timing views are one-sided against flat timing of the block alone; no
  modem top level was timed with them. The SRAMs' Liberty has no supply pins,
  so the netlist's SRAM supply connections find no pin in a timer.
