# souris-mrtt

souris-mrtt is the multi-RTT measurement engine of an NR positioning handset
modem. It takes PRS resource elements from the FFT, correlates each TRP's
2,048 REs against 64 zoomed delay lags in a 4 x 3 output-stationary PE array,
finds the interpolated first path, corrects it by the uplink timing advance in
force at the occasion and accumulates the receive-minus-transmit time per TRP.
It is one flat ASAP7 macro (`souris_mrtt`) at 1.0625 GHz with ten SRAM macros,
configured over the modem's 8-bit register ring at 200 MHz.

![layout](runs/souris_mrtt.png)

Release 2.0's routed macro of run 25-1 (`make picture`): the eight RE banks
along the south edge in face-to-face pairs with the row feeders between them,
the four correlator rows above them, the profile bank at the north edge and
the results bank in the north-east corner. Cells are coloured by unit, the 85
spare groups are ringed in magenta, the three hatched strips are the M7 bands
kept free for the modem's RF-interface buses, and the ticks on the die edge
are the pins by interface. runs/layout.png shows M2 to M7 of the stream.

## Status

Release 2.0 is the next base-layer revision of the macro. Its RTL takes
release 1.1's REPORT queue fix into rtl/ and fixes three more faults of the
design review's Release 1.1 reading: a CLEAR that overtook a waiting REPORT
(A2), misframing after a ring reset that ends inside a frame (A3) and an
occasion whose slot passes unrecorded, which held the engine busy (A4). Its
layout holds 85 groups of spare cells for metal-only changes, and it keeps
release 1.1's die, pins and pin order, so the modem top level takes it in the
same slot. The release notes (doc/release_notes.rst) give every change.

Release 2.0 is signed off. The release run `signoff run --release` on a
clean clone of 0ecb727 gave SIGNOFF PASS with 29 checks passed, the record
check included (run release-4), on the layout of run 25-1, whose own signoff
run gave SIGNOFF PASS with 28 checks passed (signoff-25-1, commit 7fe53b6).
signoff/pending is empty.

- The release bench holds twelve runs, the three REPORT queue runs of release
  1.1 and the runs of faults A2, A3 and A4 among them. The runs of A2, A3
  and A4 fail on release 1.1's RTL, where the REPORT queue runs pass
  (`make bench-released`, run bench-20-released-1), and every run passes on
  2.0's (bench-20-1 and the bench check of signoff-25-1).
- The layout was built by `make signoff` on a clean clone: the stages up to
  detailed routing in run 22-1 (commit fbbd56d), and the ECO stage onwards in
  run 25-1 (commit 7fe53b6) from 22-1's routed database, whose inputs are
  the same in both commits. `make signoff` from an empty build/ on a clean
  clone of d874b6e (run 26-1) then rebuilt the same layout: its global-route,
  routed, ECO and final databases are byte-identical to those of runs 22-1
  and 25-1. The ECO stage added 1 slew buffer and 10 hold buffers,
  and routed the 21 nets they changed and three held nets that the first round's
  rule check named beside them, with every other wire held
  (runs/release-2.0-layout.rst).
- The spare check, the pin-map check and the other own checks pass on the
  final database (own-25-1), and `make integration` passes on views written
  from it (integration-25-1, runs/release-2.0-MANIFEST.txt). Run 25-1's
  `make signoff` still ended with exit status 1 after every check had
  passed, from a fault of scripts/signoff.sh that waited twice for the
  integration lane; the script is mended in d874b6e, and run 26-1's
  `make signoff` ended with exit status 0.


### Releases and how each is rebuilt

| Release | What it is | Commit | Command from a clean checkout |
|---|---|---|---|
| 2.0 | new base layers: the REPORT queue of 1.1 in the RTL, fixes A2, A3 and A4 of the design review's Release 1.1 reading, 85 spare groups, release 1.1's footprint and pin map | main (figures from 7fe53b6, release run at 0ecb727) | `make signoff`; the release run is `signoff run signoff/souris_mrtt.toml --release` on its result |
| 1.1 | release 1.0.1's layout with the REPORT queue fix as an all-layer ECO | 836a755 | `git checkout 836a755 && make eco-all`; the release run is `make eco-signoff SIGNOFF_ARGS=--release` |
| 1.0.1 | release 1.0's layout with new hand-off views | 836a755 | `git checkout 836a755 && make signoff` |
| 1.0 | the first layout | 836a755 | as 1.0.1: the database is byte-identical |

Each rebuild begins with an empty build/ (which may be a link to a folder
elsewhere). Release 1.1's `make eco-all` builds release 1.0.1's layout first
and checks its digest against runs/release-1.0.1-MANIFEST.txt. The release
notes (doc/release_notes.rst) give what changed in each release, and the
README of commit 836a755 holds the full figure tables of releases 1.0 to 1.1.

### Release 2.0 figures

Figures from the signoff run signoff-25-1 and the own checks and integration
check on the same layout (own-25-1, integration-25-1), all at commit 7fe53b6,
and from the release run release-4 at commit 0ecb727 on that layout. Release
1.1's figures (eco-signoff-2, own-eco-1) are given for comparison;
runs/release-2.0-layout.rst compares them further.

| Target | Limit | Release 2.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Throughput, profile cycles scaled to 16 passes | at most 33,500 | 32,807 (45,110 in 22 passes) | 32,807 | signoff goals, run signoff-25-1 |
| Die, outline and pins | release 1.1's die, ports, pin shapes and pin order; aspect 1.4 | 208.602 x 149.040 um (31,090 um²), aspect 1.3996; 270 ports and 294 pin shapes as in release 1.1's pin map, 0 differences | the same | own checks outline and pin-map-check, run own-25-1 |
| Utilization | 52% within 1 point at the floorplan, spares counted | 51.76% at the floorplan, 52.26% with the spare cells (151.2 um²); 53.82% after the tree and repair | 51.56% at the floorplan | own check outline, run own-25-1; signoff placement, run signoff-25-1 |
| Bench runs, RTL and netlists | all pass | 12 of 12 runs on the RTL (16 items), 24 items on the synthesized and final netlists | 10 runs and an extra bench of 3 | signoff bench and gatesim, run signoff-25-1 |
| RTL line and branch coverage | 90% | 98.96% lines, 98.13% branches | 98.9%, 98.0% | signoff coverage, run signoff-25-1 |
| Mutants caught | 85% and 70% in control | 28 of 30 (93.3%), 17 of 20 in control (85%) | the same | signoff mutants, run signoff-25-1 |
| Cells | near 50,000; synthesized logic at most 150,000 | 65,766 synthesized (61,025 logic), 69,025 placed, 1,105 of them spares | 65,074 synthesized, 67,269 placed | signoff size and placement, run signoff-25-1 |
| Equivalence | every register proved | the final netlist equals the synthesized one at every register, output and macro input; against the RTL 129 of 29,864 compare points rest on 64 random runs of 20,000 cycles | proved | signoff equiv and rtl, run signoff-25-1 |
| Setup, functional mode, SS / TT / FF | 0 ps | +59.4 / +182.9 / +245.7 ps | +28.0 / +172.6 / +239.5 ps | signoff slack, run signoff-25-1 |
| Hold, functional mode, SS / TT / FF | 0 ps | +11.4 / +13.8 / +8.4 ps | +5.6 / +9.9 / +5.0 ps | signoff slack, run signoff-25-1 |
| Setup and hold, shift mode, SS / TT / FF | 0 ps | setup +633.0 / +740.6 / +797.3 ps; hold as in functional mode | setup +659.2 / +755.6 / +805.9 ps | signoff slack, run signoff-25-1 |
| Port registers near the mean clock arrival | 5% of the period (47.1 ps) | clk_core within 32.0 ps at SS (insertion 359.7 ps), clk_ring within 7.0 ps | within 30.1 ps | signoff clocks, run signoff-25-1 |
| Clock-pin slew at TT | 60 ps | 50.1 ps | 28.6 ps | signoff clocks, run signoff-25-1 |
| Slew and capacitance | Liberty's (320 ps, 23.04 fF) | worst 271.6 ps and 11.87 fF, none over | 271.6 ps, 9.4 fF | signoff electrical, run signoff-25-1 |
| Routing | no marker, no short | 0 rule violations, 0 shorts, 0 of 69,040 nets open; 376,241 um, 679,777 vias | 0, 0, 0 | signoff routing, run signoff-25-1 |
| DRC, LVS | no class beyond a stock block's | DRC 0 in the 63 windows drawn (42,049 markers of 17 stock rules not judged); LVS clean, 0 of 69,042 nets open | the same, 41,470 stock markers | signoff drc and lvs, run signoff-25-1 |
| Static IR drop per rail, power | 3% | VDD 1.43% (10.0 mV), VSS 1.66% (11.6 mV) at 64.82 mW | 1.44% at 64.77 mW | signoff ir and power, run signoff-25-1 |
| SLVT share of placed cells | at most 32% | 17.43% | 17.90% | own check slvt-share, run own-25-1 |
| Idle and one-TRP power at TT | 15% and 50% of full load | idle 14.00%, one TRP 44.31%, of 22.16 mW | 13.67%, 43.83% of 22.14 mW | own check power-ratios, run own-25-1 |
| Scan chains | all flops shift | all 9,815 flops (170 spare flops) on 20 chains shift: 19 on clk_core of 491 or 492, 1 on clk_ring of 481 | 9,643 flops | own check scan-shift, run own-25-1 |
| Spare cells | 1 to 2% of the logic cells, every function within 20 um of every cell | 1,105 cells in 85 groups, 1.63% of 67,920 logic cells and 1.56% of their area; every placed cell within 17.5 um of a spare of each function; every spare flop behind a gate that opens in reset | none | own check spare-check, run own-25-1 |
| M7 bands, four-state | as for release 1.0 | 0 shapes in the three M7 bands and in the abstract; 1,804 cycles with no unknown control output after reset | the same | own checks m7-bands and fourstate, run own-25-1 |
| Views against flat timing | never optimistic; SDC views within 1 ps | Liberty never optimistic beyond 0.002 ps and pessimistic within its tolerance; SDC views within 1.0 ps | the same | make integration, run integration-25-1 |
| CI | about 20 minutes | 11 steps pass in 14 min 46 s | 24 min 44 s | `.ci/run` on a clean clone, run ci-22-1 |

Every run is listed in [runs/runs.csv](runs/runs.csv) with its record in
runs/. runs/release-2.0-layout.rst records release 2.0's layout runs with
their figures against release 1.1, and runs/signoff.csv holds the figures that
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
| `make ci` | the test command: model self-checks, lint and its fault, case reproducibility, four-state run and its fault, `signoff run --only lock,design,bench,coverage,mutants`, the bench on release 1.1's RTL, synthesis, floorplan and placement, `signoff run --early` on the placed database and the floorplan check |
| `make signoff` | rebuilds to GDS with the spare and ECO stages, the abstract and the pictures, then runs `signoff run --record` over every check in both modes, `make views integration`, and the own checks (scripts/signoff.sh) |
| `make function` | the function checks under signoff |
| `make place` | synthesis through global placement in build/flow |
| `make spares stitch cts grt eco route` | the spare groups, scan stitch, clock tree, global route, the ECO stage on the extracted routed database, detailed route and finish, each saving its database |
| `make gds abstract images picture` | the GDS, the LEF abstract and the layout pictures |
| `make views` | the hand-off views in build/views with the spare map and a manifest (doc/integration.rst) |
| `make integration` | the views read as the top level reads them, in fresh sessions from build/views and the kit alone, and compared with flat timing; `make integration-fault` shows it failing on eight bad view sets |
| `make bench-released` | the release bench's REPORT queue, CLEAR-ordering, slot-wait and ring-framing runs on release 1.1's RTL (tests/cases/release-1.1-rtl.patch): the runs of faults A, B and C must fail, the REPORT queue runs pass |
| `make pin-map-check` | the abstract against release 1.1's pin map (constraints/souris_mrtt_pins.csv, written by `make pin-map` from release 1.1's abstract, which the floorplan also reads to place the pins); `make pin-map-fault` must fail |
| `make spare-check DB=...` | spare count, functions, ties, open outputs, clocks and the 20 um reach on a database; `make spare-check-fault` must fail on five bad databases |
| `make lint` | Verilator lint of the RTL with the kit's ICG model read in place; waivers in scripts/lint.vlt; `make lint-fault` must fail |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan-target check on the placed database |
| `make fourstate` | the four-state Icarus run (no control output unknown after reset) |
| `make own-checks DB=... LEF=...` | scan-shift, slvt-share, power-ratios, outline and m7-bands on a database; each has a `-fault` target that must fail |
| `make power-breakdown DB=...` | idle, one-TRP and full-load power by group and unit, from the traces of the last power-ratios run |
| `make cases` | regenerates tests/cases from the model |

build/ may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Open items

signoff/pending is empty. What was not run or stays weak:

- The release layout comes from runs 22-1 and 25-1, which took the stages
  before the ECO stage over by content. Run 26-1 rebuilt it from an empty
  build/ at d874b6e to a byte-identical final database; its signoff
  run gave SIGNOFF PASS with 28 checks passed and wrote runs/signoff.csv
  unchanged, and the integration check and all eight own checks passed, with
  `make signoff` ending with exit status 0.
- The ECO stage routes the nets it changes with every other wire held, but
  the router still sees the held wires as special wiring and can leave a
  wire across a held one at a new cell's pin. The stage's rule check finds
  such a marker and routes the named held net again in the next round; in
  the release layout that took three held nets besides the 21 changed ones
  (runs/release-2.0-layout.rst). If markers remain after three rounds, the
  stage routes every signal net again, as run 20-1 did.
- No metal-only change has been made with the spares yet; the method in the
  integration notes (Metal-only changes) and signoff's base_layers keep have
  not been run on this layout. Three spare groups have their flops on a
  free-running clock (two on clk_core, one on clk_ring), since the nearest
  flops there sit behind gates that stay shut in reset.
- DRC ran on the 63 of the die's 315 windows that signoff draws; 42,049
  markers of 17 rules that stock blocks break too were not judged.
- Hold closes with +8.4 ps at FF with the SDC's derates. The views hold that
  variation, so the top level adds no margin of its own for the block.
- Power and IR drop use the SRAMs' Liberty and the limits' macro figures, and
  the SRAMs' timing views are typical only, so paths through them are
  estimates. The rtl check proves all but 129 of 29,864 compare points, which
  rest on random runs.
- Five mutants survive: a results-bank write bit that nothing reads, the
  unreachable negative Rx-Tx clamp, and three whose effect no port shows
  (runs/mutants-3-survivors.rst); no better test could be written for them.
- The timing views are one-sided against flat timing of the block alone; no
  modem top level was timed with them. The SRAMs' Liberty has no supply pins,
  so the netlist's SRAM supply connections find no pin in a timer.
- The views' manifest was written by `make signoff` at 7fe53b6 with
  runs/signoff.csv rewritten by the run's record, so it names the commit as
  dirty; the release run (release-4) read the same layout from a clean
  checkout of 0ecb727.
