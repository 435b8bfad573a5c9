# souris-mrtt

souris-mrtt is the multi-RTT measurement engine of an NR positioning handset
modem. It takes PRS resource elements from the FFT, correlates each TRP's
2,048 REs against 64 zoomed delay lags in a 4 x 3 output-stationary PE array,
finds the interpolated first path, corrects it by the uplink timing advance in
force at the occasion and accumulates the receive-minus-transmit time per TRP.
It is one flat ASAP7 macro (`souris_mrtt`) at 1.0625 GHz with ten SRAM macros,
configured over the modem's 8-bit register ring at 200 MHz.

![layout](runs/souris_mrtt.png)

Release 2.1's routed macro of run 27-2 (`make picture`): the eight RE banks
along the south edge in face-to-face pairs with the row feeders between them,
the four correlator rows above them, the profile bank at the north edge and
the results bank in the north-east corner. Cells are coloured by unit, the 85
spare groups are ringed in magenta, the three hatched strips are the M7 bands
kept free for the modem's RF-interface buses, and the ticks on the die edge
are the pins by interface. runs/layout.png shows M2 to M7 of the stream.

## Status

Release 2.1 is a base-layer revision of release 2.0 on a new layout. Its RTL
fixes two faults of the design review's Release 2.0 reading: re_tready stayed
1 for two cycles after the last beat of each profile, so beats of a next
occasion waited in the skid buffer and a core reset dropped them (B1), and
the timeline judged TA commands with the SLOT_COUNT copied at START, not the
one the register holds (B2). Its floorplan widens the three M7 bands to 363
tracks each, 1,089 of the die's 3,260 M7 track positions, where release 2.0's
held 1,074, fewer than the third that the modem reserves (B3). It keeps
release 2.0's die, pins and pin order. The release notes
(doc/release_notes.rst) give every change.

Release 2.1 is signed off. The release run `signoff run --release` on a
clean clone of 095ef2c gave SIGNOFF PASS with 29 checks passed, the record
check included (run release-5), on the layout of run 27-2, whose own signoff
run gave SIGNOFF PASS with 28 checks passed (signoff-27-2, commit f0a8eb9).
signoff/pending is empty.

- The bench holds twelve runs. sparse_rows ends with the stream-close
  sequence (a monitor of every port transfer) and ta_queue with the four
  SLOT_COUNT cases (no START since a reset of both domains, after an empty
  START, and after a core reset with the events sent 64 cycles after it and
  from its first cycle). On release 2.0's RTL those parts fail, as do the
  SLOT_COUNT checks of reset_core and reset_ring, the stream_close run at
  LAG_COLS 3 and 5 and the four slot_count runs, while the other eight runs
  pass (`make bench-released-2.0`, run bench-27-released-1). On release
  2.1's RTL all twelve pass (the bench check of signoff-27-2), and
  `make bench-stream-close` passes at LAG_COLS 3 and 5.
- The layout was built by `make signoff FLOW_THREADS=8` from an empty build
  folder: the stages up to the ECO stage in run 27-1 (commit 82f8ac6), and
  the second ECO pass onwards in run 27-2 (commit f0a8eb9), whose earlier
  stages have the same inputs by content. The first
  ECO pass routed every signal net again after its held-wire route kept a
  marker, and left one hold miss of 1.4 ps at FF (signoff-27-1). The second
  pass (`make eco-last`) added three hold buffers and routed nine nets with
  every other wire held (runs/release-2.1-layout.rst).
- The own checks pass on the final database (own-27-2, and own-27-3 for
  the power ratios: the power-ratios lane of `make signoff` was stopped
  after gcc had spent 85 minutes on the netlist bench at -Os, so that
  `make signoff` ended with exit status 1; the bench is now built at -O0
  and the check passed in 34 minutes), the M7-band,
  pin-map and spare-check faults fail as required (faults-27-2), and
  `make integration` passes on views written from it (integration-27-2).
  runs/release-2.1-MANIFEST.txt was written over those views by the
  manifest step of `make views` on the clean clone of 095ef2c.
- No ECO or metal-change script was written for release 2.1: the faults
  were fixed in rtl/ and laid out anew. The ECO tools of release 1.1 run at
  commit 836a755 (`make eco-all`), outside the build and CI of main.

### Releases and how each is rebuilt

| Release | What it is | Commit | Command from a clean checkout |
|---|---|---|---|
| 2.1 | new base layers: fixes B1 and B2 of the design review's Release 2.0 reading in the RTL, M7 bands of a third of the tracks (B3), 85 spare groups, release 2.0's footprint and pin map | main (figures from f0a8eb9, release run at 095ef2c) | `make signoff`; the release run is `signoff run signoff/souris_mrtt.toml --release` on its result |
| 2.0 | new base layers: the REPORT queue of 1.1 in the RTL, fixes A2, A3 and A4 of the design review's Release 1.1 reading, 85 spare groups, release 1.1's footprint and pin map | 7d2c41c (figures from 7fe53b6, release run at 0ecb727) | `git checkout 7d2c41c && make signoff` |
| 1.1 | release 1.0.1's layout with the REPORT queue fix as an all-layer ECO | 836a755 | `git checkout 836a755 && make eco-all`; the release run is `make eco-signoff SIGNOFF_ARGS=--release` |
| 1.0.1 | release 1.0's layout with new hand-off views | 836a755 | `git checkout 836a755 && make signoff` |
| 1.0 | the first layout | 836a755 | as 1.0.1: the database is byte-identical |

Each rebuild begins with an empty build/ (which may be a link to a folder
elsewhere). Release 1.1's `make eco-all` builds release 1.0.1's layout first
and checks its digest against runs/release-1.0.1-MANIFEST.txt. The release
notes (doc/release_notes.rst) give what changed in each release, the README
of commit 7d2c41c holds release 2.0's full figure table, and that of commit
836a755 those of releases 1.0 to 1.1.

### Release 2.1 figures

Figures from the signoff run signoff-27-2 and the own checks and integration
check on the same layout (own-27-2, integration-27-2), all at commit
f0a8eb9, and from the release run release-5 at commit 095ef2c on that
layout. Release 2.0's figures (signoff-25-1, own-25-1) are given for
comparison; runs/release-2.1-layout.rst compares them further.

| Target | Limit | Release 2.1 | Release 2.0 | Source |
|---|---|---|---|---|
| Throughput, profile cycles scaled to 16 passes | at most 33,500 | 32,807 (45,110 in 22 passes) | 32,807 | signoff goals, run signoff-27-2 |
| Die, outline and pins | release 2.0's die, ports, pin shapes and pin order; aspect 1.4 | 208.602 x 149.040 um (31,090 um²), aspect 1.3996; 270 ports as in the pin map, 0 differences | the same | own checks outline and pin-map-check, run own-27-2 |
| Utilization | 52% within 1 point at the floorplan, spares counted | 51.84% at the floorplan, 52.34% with the spare cells (151.2 um²); 54.03% after the tree and repair | 51.76%, 52.26%, 53.82% | own check outline, run own-27-2; signoff placement, run signoff-27-2 |
| Bench runs, RTL and netlists | all pass | 12 of 12 runs on the RTL (16 items), and on the synthesized and final netlists | 12 of 12 | signoff bench and gatesim, run signoff-27-2 |
| RTL line and branch coverage | 90% | 98.98% lines, 98.16% branches | 98.96%, 98.13% | signoff coverage, run signoff-27-2 |
| Mutants caught | 85% and 70% in control | 28 of 30 (93.3%), 17 of 20 in control (85%) | the same | signoff mutants, run signoff-27-2 |
| Cells | near 50,000; synthesized logic at most 150,000 | 65,711 synthesized (60,945 logic), 69,510 placed, 1,105 of them spares | 65,766 (61,025), 69,025 | signoff size and placement, run signoff-27-2 |
| Equivalence | every register proved | the final netlist equals the synthesized one at every register (9,831), output and macro input; against the RTL 132 of 9,912 registers rest on 64 random runs of 20,000 cycles, with no difference | 129 on random runs | signoff equiv and rtl, run signoff-27-2 |
| Setup, functional mode, SS / TT / FF | 0 ps | +43.1 / +167.9 / +234.2 ps | +59.4 / +182.9 / +245.7 ps | signoff slack, run signoff-27-2 |
| Hold, functional mode, SS / TT / FF | 0 ps | +21.8 / +15.7 / +8.3 ps | +11.4 / +13.8 / +8.4 ps | signoff slack, run signoff-27-2 |
| Setup and hold, shift mode, SS / TT / FF | 0 ps | setup +658.5 / +757.9 / +810.4 ps; hold as in functional mode | setup +633.0 / +740.6 / +797.3 ps | signoff slack, run signoff-27-2 |
| Port registers near the mean clock arrival | 5% of the period (47.1 ps) | clk_core within 41.0 ps at SS (mean 362.1 ps), clk_ring within 10.1 ps | 32.0 ps, 7.0 ps | signoff clocks, run signoff-27-2 |
| Clock-pin slew at TT | 60 ps | 37.0 ps | 50.1 ps | signoff clocks, run signoff-27-2 |
| Slew and capacitance | Liberty's (320 ps, 23.04 fF) | worst 257.0 ps and 15.16 fF, none over | 271.6 ps, 11.87 fF | signoff electrical, run signoff-27-2 |
| Routing | no marker, no short | 0 rule violations, 0 shorts, 0 of 69,525 nets open; 376,776 um, 681,401 vias | 0, 0, 0; 376,241 um | signoff routing, run signoff-27-2 |
| DRC, LVS | no class beyond a stock block's | DRC 0 in the 63 windows drawn (43,021 markers of 17 stock rules not judged); LVS clean, 0 of 69,527 nets open | the same, 42,049 stock markers | signoff drc and lvs, run signoff-27-2 |
| Static IR drop per rail, power | 3% | VDD 1.43% (10.0 mV), VSS 1.45% (10.1 mV) at 64.93 mW | 1.43%, 1.66% at 64.82 mW | signoff ir and power, run signoff-27-2 |
| SLVT share of placed cells | at most 32% | 17.34% | 17.43% | own check slvt-share, run own-27-2 |
| Idle and one-TRP power at TT | 15% and 50% of full load | idle 14.30%, one TRP 44.54%, of 22.28 mW | 14.00%, 44.31% of 22.16 mW | own check power-ratios, run own-27-3 |
| Scan chains | all flops shift | all 9,878 flops (170 spare flops) on 20 chains shift: 19 on clk_core of 493 or 494, 1 on clk_ring of 508 | 9,815 flops | own check scan-shift, run own-27-2 |
| Spare cells | 1 to 2% of the logic cells, every function within 20 um of every cell | 1,105 cells in 85 groups, 1.62% of 68,405 logic cells and 1.55% of their area; every placed cell within 17.2 um of a spare of each function; every spare flop behind a gate that opens in reset or on a free-running clock | 1.63%, 1.56%, 17.5 um | own check spare-check, run own-27-2 |
| M7 bands | a third of the M7 tracks over the die, free of the block's shapes | 1,089 of 3,260 track positions (at least 1,087); 0 shapes in the bands and in the abstract | 1,074 tracks, 0 shapes | own check m7-bands, run own-27-2 |
| Four-state | no unknown control output after reset | 1,804 cycles, none | the same | own check fourstate, run own-27-2 |
| Views against flat timing | never optimistic; SDC views within 1 ps | Liberty never optimistic beyond 0.002 ps and pessimistic within its tolerance; SDC views within 1.0 ps | the same | make integration, run integration-27-2 |
| CI | about 20 minutes | 14 steps pass in 14 min 30 s | 11 steps, 14 min 46 s | `.ci/run` on a clean clone, run ci-28-1 |

Every run is listed in [runs/runs.csv](runs/runs.csv) with its record in
runs/. runs/release-2.1-layout.rst records release 2.1's layout runs with
their figures against release 2.0, and runs/signoff.csv holds the figures that
the last recorded signoff run wrote.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `mrtt_pkg.sv` holds LAG_COLS |
| models/ | behavioural models of the three SRAM macros |
| tb/ | the self-checking top-level testbench, the four-state bench and the scan-shift bench |
| model/ | the bit-exact reference model and its self-checks |
| tests/cases/ | test cases generated by `tests/cases/generate.py`, and the reverse patch that gives release 1.1's RTL |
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
| `make ci` | the test command: model self-checks, lint and its fault, case reproducibility, four-state run and its fault, `signoff run --only lock,design,bench,coverage,mutants`, the bench on release 1.1's and release 2.0's RTL, the stream-close run at LAG_COLS 3 and 5, synthesis, floorplan and placement, `signoff run --early` on the placed database, and the floorplan check and its fault |
| `make signoff` | rebuilds to GDS with the spare and ECO stages, the abstract and the pictures, then runs `signoff run --record` over every check in both modes, `make views integration`, and the own checks (scripts/signoff.sh) |
| `make function` | the function checks under signoff |
| `make place` | synthesis through global placement in build/flow |
| `make spares stitch cts grt eco eco-last route` | the spare groups, scan stitch, clock tree, global route, the ECO stage on the extracted routed database, its second pass on its own result, and finish, each saving its database |
| `make gds abstract images picture` | the GDS, the LEF abstract and the layout pictures |
| `make views` | the hand-off views in build/views with the spare map and a manifest (doc/integration.rst) |
| `make integration` | the views read as the top level reads them, in fresh sessions from build/views and the kit alone, and compared with flat timing; `make integration-fault` shows it failing on eight bad view sets |
| `make bench-released` | the release bench's REPORT queue, CLEAR-ordering, slot-wait and ring-framing runs on release 1.1's RTL (tests/cases/release-1.1-rtl.patch): the runs of faults A2, A3 and A4 must fail, the REPORT queue runs pass |
| `make bench-released-2.0` | the bench on release 2.0's RTL (tests/cases/release-2.0-rtl.patch, written by `make bench-released-patch RELEASE=2.0`): the runs and parts of faults B1 and B2 must fail, each on its own message, and every other run pass |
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

- The release layout comes from runs 27-1 and 27-2, which took the stages
  before the second ECO pass over by content from one build folder. Run 28,
  `make route gds abstract FLOW_THREADS=8` from an empty build/ on a clean
  clone of 095ef2c, rebuilt it in 108 minutes: its first and second ECO
  passes' databases, 6_final.odb and the abstract are byte-identical to run
  27's, and its GDS equals the manifest's with the time stamps cleared. The
  signoff run, views and own checks were not run again on it.
- The first ECO pass of run 27 routed every signal net again after its
  held-wire route kept a marker for three rounds, on a net beside a held
  clock net, and nothing timed those wires until the signoff run, which
  found a hold miss of 1.4 ps at FF. The second pass (`make eco-last`)
  repairs what the first pass's full route leaves, with held wires; if its
  own held route also gives up, it routes every net again and the same gap
  would stay.
- No metal-only change has been made with the spares yet; the method in the
  integration notes (Metal-only changes) and signoff's base_layers keep have
  not been run on this layout. One spare group on clk_core has its flops on
  the free-running clock, since the nearest flops there sit behind gates
  whose enable the reset does not reach.
- DRC ran on the 63 of the die's 315 windows that signoff draws; 43,021
  markers of 17 rules that stock blocks break too were not judged.
- Hold closes with +8.3 ps at FF with the SDC's derates, and the clk_core
  port registers lie within 41.0 ps of the mean arrival at SS against a
  limit of 47.1 ps. The views hold that variation, so the top level adds no
  margin of its own for the block.
- Power and IR drop use the SRAMs' Liberty and the limits' macro figures, and
  the SRAMs' timing views are typical only, so paths through them are
  estimates. The rtl check proves all but 132 of 9,912 registers' next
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
  clock phase.
- A core reset of a few clk_core cycles can end with the core's SLOT_COUNT
  one write behind the register, where the interface (Timing events) has the
  register's value in force from the end of the reset. When the SLOT_COUNT
  handshake's request toggle stands at 1 as the reset begins, the core's
  receiving side, which the pin alone resets, takes that toggle as an arrival
  once the pin has risen and before the ring has cleared it, and so ends its
  wait without the value that the ring sends after the reset. A SLOT_COUNT
  write that the ring has not yet sent when STATUS bit 7 rises, such as one
  acknowledged after rst_core_n fell, then comes into force up to about two
  clk_ring cycles after the reset ends. This
  was found by reading the RTL and seen in a simulation of the ring CDC alone
  that is not part of the repository; no bench run covers it, and the RTL is
  unchanged.
- No run observes the core's configuration copy between a core reset and
  the next START, so the bench passes with that copy's gate left out of the
  reset (design review, G1).
- The timing views are one-sided against flat timing of the block alone; no
  modem top level was timed with them. The SRAMs' Liberty has no supply pins,
  so the netlist's SRAM supply connections find no pin in a timer.
