# souris-mrtt

souris-mrtt is the multi-RTT measurement engine of an NR positioning handset
modem. It takes PRS resource elements from the FFT, correlates each TRP's
2,048 REs against 64 zoomed delay lags in a 4 x 3 output-stationary PE array,
finds the interpolated first path, corrects it by the uplink timing advance in
force at the occasion and accumulates the receive-minus-transmit time per TRP.
It is one flat ASAP7 macro (`souris_mrtt`) at 1.0625 GHz with ten SRAM macros,
configured over the modem's 8-bit register ring at 200 MHz.

![layout](runs/souris_mrtt.png)

The routed macro of run final-3 (`make picture`): the eight RE banks along
the south edge in face-to-face pairs with the row feeders between them, the
four correlator rows above them, the profile bank at the north edge and the
results bank in the north-east corner. Cells are coloured by unit, the three
hatched strips are the M7 bands kept free for the modem's RF-interface buses,
and the ticks on the die edge are the pins by interface. runs/layout.png shows
M2 to M7 of the stream.

## Status

Release 1.1 is the layout of release 1.0.1 with one functional fix, made as
an ECO on the released routed database. A REPORT issued while another is
queued is no longer lost (doc/design_review.rst, row A1; the specification's
Report queue section). It is signed off:

- The patch eco/report_queue.patch changes the RTL and bench in a copy under
  build/eco. Its three bench runs fail on the released RTL (eco-rtl-1) and
  pass on the patched copy (eco-rtl-2). They also fail on release 1.0.1's
  routed netlist and pass on release 1.1's (eco-gate-released-1,
  eco-gate-1).
- The layout ECO (`make eco-layout`, run eco-layout-1 at b94e6bd) copied the
  changed register's cone from the resynthesized netlist as three new cells
  and swept one dead gate. It placed them with every start cell locked, and
  routed only the eight changed nets while every other wire was held.
- The ECO's configuration (eco/souris_mrtt_eco.toml) has the same locked
  limits and a [frozen] table on the released database. Its run gave SIGNOFF
  PASS with 29 checks passed (eco-signoff-2), including equivalence with the
  resynthesized patched RTL and the frozen ports, pins, pin order, outline,
  placement and clock tree. The frozen figures are 3 cells added, 1 removed,
  0 resized, 0 moved and 9 nets rerouted.
- The release run `signoff run --release` on the ECO configuration gave
  SIGNOFF PASS with 30 checks passed, the record check included (release-3,
  clean clone of 4b627e2).
- The own checks passed on the ECO's database (own-eco-1): scan-shift,
  slvt-share, power-ratios, outline and m7-bands, and four-state on the
  patched RTL.
- `make integration` passed on views written from the ECO layout
  (views-eco-1, integration-eco-1).

Release 1.1's figures are in the second table below and in
runs/eco-layout-1.rst.

Each release is rebuilt from the committed files:

- **Release 1.0 and 1.0.1:** `make signoff`. Their RTL (rtl/), flow and
  configuration (signoff/souris_mrtt.toml) are unchanged.
- **Release 1.1:** `make eco-all`. It builds the released layout first if
  build/flow lacks it, and checks the start database's digest against
  runs/release-1.0.1-MANIFEST.txt. It then runs the ECO, its picture and
  held-layout check, the views in build/eco/views and their integration
  check, the own checks, and the ECO configuration's signoff run. The release
  run is `make eco-signoff SIGNOFF_ARGS=--release`.

Release 1.0.1 is the layout of release 1.0 with new hand-off views, and it
is signed off. The layout was rebuilt by `make route gds abstract` on a clean
checkout of a574fd8 (run final-4). Its database is byte-identical to that of
release 1.0 (sha256 a083611f...), and the stream differs only in the time
stamps that the writer puts in (runs/release-1.0.1-views.rst). The release
run `signoff run --release` on it (release-2) gave SIGNOFF PASS with 29 checks
passed and every figure of release 1.0. The views are those of
runs/release-1.0.1-MANIFEST.txt:

- SDC views that read alone, with every budget a number;
- Liberty views that hold the block's on-chip variation as late and early
  libraries at SS, TT and FF in both modes;
- supplies as pg_pin groups;
- one SPEF of the nominal interconnect.

`make integration` passed on them (integration-3) and failed on each of its
eight bad view sets (integration-fault-1). `make lint` runs to the end
(lint-1).

Release 1.0 was built by `make signoff` on a clean checkout (runs synth-4 to
final-3, flow files of commit 1233c22). Its release run (release-1, commit
ca431f7) and `make signoff` (signoff-3, commit 89f9961) gave SIGNOFF PASS, and
the own checks (own-2 and own-3) passed. The RTL is the frozen RTL of ce0a664
with one change for the idle power ratio (43e59fc, the specification's Clock
gating and RTL freeze sections). signoff/pending is empty. The release notes
are in doc/release_notes.rst.

### Releases 1.0 and 1.0.1

The layout figures below come from the runs of release 1.0 on final-3;
release-2 on the rebuilt final-4 gave the same figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, profile cycles scaled to 16 passes | at most 33,500 | 32,807 (45,110 in 22 passes) | signoff goals, run signoff-2 |
| Die area and outline | at most 31,100 um², aspect 1.4 at 52% | 31,090 um² (208.602 x 149.040 um), aspect 1.3996, 51.56% at the floorplan | signoff goals and own check outline, runs signoff-2 and own-2 |
| Bench runs, RTL and netlists | all pass | 10 of 10 on RTL, 20 of 20 on the synthesized and final netlists | signoff bench and gatesim, run signoff-2 |
| RTL line and branch coverage | 90% | 98.9% lines, 98.0% branches | signoff coverage, run signoff-2 |
| Mutants caught | 85% and 70% in control | 28 of 30 (93.3%), 17 of 20 in control (85%) | signoff mutants, run signoff-2 |
| Cells | near 50,000 (ceiling 100,000) | 65,169 synthesized, 67,267 placed (60,466 logic cells) | signoff size and placement, run signoff-2 |
| Setup, functional mode, SS / TT / FF | 0 ps | +28.0 / +172.5 / +239.5 ps | signoff slack, run signoff-2 |
| Hold, functional mode, SS / TT / FF | 0 ps | +5.6 / +9.8 / +5.0 ps | signoff slack, run signoff-2 |
| Setup and hold, shift mode | 0 ps | setup +659.2 ps at SS; hold as in functional mode | signoff slack, run signoff-2 |
| Port registers near the mean clock arrival | 5% of the period (47.1 ps) | within 30.1 ps at SS | signoff clocks, run signoff-2 |
| Clock-pin slew at TT | 60 ps | 28.6 ps; clk_core insertion 375.8 ps at SS | signoff clocks, run signoff-2 |
| Slew and capacitance | Liberty's (320 ps, 23.04 fF) | worst 271.6 ps and 9.4 fF, none over | signoff electrical, run signoff-2 |
| Routing | no marker, no short | 0 router markers, 0 shorts, 0 opens | signoff routing, run signoff-2 |
| DRC, LVS | no class beyond a stock block's | DRC 0 in the 63 windows drawn; LVS clean | signoff drc and lvs, run signoff-2 |
| Static IR drop per rail | 3% | 1.44% (10.1 mV) at 64.8 mW | signoff ir and power, run signoff-2 |
| SLVT share of placed cells | at most 32% | 17.90% (12,040 of 67,267) | own check slvt-share, run own-2 |
| Idle and one-TRP power at TT | 15% and 50% of full load | idle 13.67%, one TRP 43.83%, of 22.14 mW | own check power-ratios, run own-2 |
| Scan chains | per domain, about 500 flops | 19 of 482-483 on clk_core, 1 of 472 on clk_ring, in clock-leaf order; all 9,643 flops shift | own check scan-shift, run own-2 |
| M7 bands free after routing and in the abstract | no shape | 0 shapes in 67,902 routed nets, the abstract free on M7 in every band | own check m7-bands, run own-2 |
| Control outputs known after reset | all | 1,804 cycles, none unknown | own check fourstate, run own-2 |
| Views against flat timing with the SDC's derates | never optimistic; pessimistic by at most twice the view's guard plus its 7 ps port allowance and 1 ps | none optimistic; pessimistic by 0.96 to 7.90 ps in the five corner-mode pairs, against tolerances of 14.5 to 15.4 ps | make integration, run integration-3 |
| SDC views against the project's SDC | every endpoint within 1 ps | every one of 20,121 functional and 2,753 shift-mode endpoints within 0.001 ps at SS, TT and FF | make integration, run integration-3 |

### Release 1.1

![ECO](runs/eco-layout-1.png)

The ECO of run eco-layout-1 (`make eco-picture`). The die is on the left,
with the ECO's window marked. On the right is that window, with the three new
cells, the removed cell's footprint and the eight rerouted nets by layer.
Every other wire in the window is in grey and was held.

Figures from the ECO configuration's run eco-signoff-2 and the own checks
and integration check on the same layout (own-eco-1, integration-eco-1), all
at commit b94e6bd, and from the gate-level runs at 7371f3d (eco-gate-1 and
eco-gate-released-1). runs/eco-layout-1.rst compares them with release 1.0.1.

| Target | Limit | Release 1.1 | Source |
|---|---|---|---|
| Frozen against the release 1.0.1 database | ports, pins, pin order, outline, placement and clock tree unchanged; exceptions by name | 0 changes in each; one exception, the removed gate u_cdc/_2137_ | signoff frozen, run eco-signoff-2 |
| ECO size, bounds derived from the patch before the run | cells_moved 0, cells_added at most 3, nets_rerouted at most 9 | 0 moved, 3 added, 1 removed, 0 resized, 9 nets rerouted (8 routed again, 1 removed); the other 68,041 signal nets unchanged word for word | signoff goals and frozen, run eco-signoff-2; eco/held.py, run eco-layout-1 |
| REPORT queue runs on the routed netlists | pass on release 1.1, fail on release 1.0.1 | the three runs pass on the ECO's netlist, and lose TRP IDs 5; 5 and 10; 0 and 1 on the release's, as on the RTL | `make eco-bench-final eco-bench-final-released`, runs eco-gate-1 and eco-gate-released-1 |
| Equivalence | the ECO netlist equals the resynthesized patched RTL | proved, 6 of 6 items; against the patched RTL, 132 of 29,733 compare points rest on 20,000 random cycles | signoff equiv and rtl, run eco-signoff-2 |
| Setup, functional mode, SS / TT / FF | 0 ps | +28.0 / +172.6 / +239.5 ps (release 1.0.1: +28.0 / +172.5 / +239.5) | signoff slack, run eco-signoff-2 |
| Hold, functional mode, SS / TT / FF | 0 ps | +5.6 / +9.9 / +5.0 ps (release 1.0.1: +5.6 / +9.8 / +5.0) | signoff slack, run eco-signoff-2 |
| Setup and hold, shift mode, SS / TT / FF | 0 ps | setup +659.2 / +755.6 / +805.9 ps; hold as in functional mode | signoff slack, run eco-signoff-2 |
| Routing | no marker, no short | 0 rule violations, 0 shorts, 0 of 68,049 nets open | signoff routing, run eco-signoff-2 |
| DRC, LVS | no class beyond a stock block's | DRC 0 in the 63 windows drawn; LVS clean | signoff drc and lvs, run eco-signoff-2 |
| Static IR drop per rail, power | 3% | 1.44% (10.1 mV) at 64.77 mW | signoff ir and power, run eco-signoff-2 |
| SLVT share of placed cells | at most 32% | 17.90% | own check slvt-share, run own-eco-1 |
| Idle and one-TRP power at TT | 15% and 50% of full load | idle 13.67%, one TRP 43.83%, of 22.14 mW (release 1.0.1: the same) | own check power-ratios, run own-eco-1 |
| Scan chains | all flops shift | all 9,643 flops on 20 chains shift | own check scan-shift, run own-eco-1 |
| M7 bands, outline, four-state | as for release 1.0 | 0 shapes in the M7 bands and in the abstract; die 208.602 x 149.040 um, aspect 1.3996; four-state on the patched RTL, 1,804 cycles with no unknown control output | own checks m7-bands, outline, fourstate, run own-eco-1 |
| Views against flat timing | as for release 1.0.1 | none optimistic; pessimistic by 0.96 to 7.90 ps, tolerances 14.5 to 15.4 ps; SDC views within 0.001 ps at every endpoint | make integration on the ECO's views, run integration-eco-1 |

Every run is listed in [runs/runs.csv](runs/runs.csv) with its record in
runs/. The closing runs are recorded in runs/closure-1.rst, the worst paths of
signoff-2 in runs/signoff-2-paths.txt, and runs/signoff.csv holds the figures
that the last recorded run wrote.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `mrtt_pkg.sv` holds LAG_COLS |
| models/ | behavioural models of the three SRAM macros |
| tb/ | the self-checking top-level testbench and the four-state bench |
| model/ | the bit-exact reference model and its self-checks |
| tests/cases/ | test cases generated by `tests/cases/generate.py` |
| constraints/ | SDC for the func and shift modes, and for the functional scan inputs once stitched |
| flow/ | synthesis settings and the own OpenROAD stages |
| scripts/ | own checks, CI script and picture scripts |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review |
| eco/ | release 1.1: the REPORT queue patch to the RTL and bench, its bench script, the layout ECO's stages (cone copy, placement, routing with every other wire held, finish, held-layout check, picture) and its sign-off configuration |
| runs/ | run table, run records, pictures, report excerpts and the release manifests of the views |

## Tools

The project needs the machine's `signoff` command (sign-off, which judges
every check), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and
Python 3 with numpy and pytest, and the klayout module of `$PYTHON_EXE`. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, lint and its fault, case reproducibility, four-state run and its fault, the REPORT queue runs, `signoff run --only lock,design,bench,coverage,mutants`, synthesis, floorplan and placement, `signoff run --early` on the placed database and the floorplan check |
| `make signoff` | rebuilds to GDS with the ECO stage, the abstract, the views and the pictures, runs `signoff run --record` over every check in both modes, `make integration`, then the own checks (scripts/signoff.sh) |
| `make function` | the function checks under signoff |
| `make place` | synthesis through global placement in build/flow |
| `make stitch cts grt eco route` | scan stitch, clock tree, global route, detailed route, the ECO on the routed database and finish, each saving its database |
| `make gds abstract images picture` | the GDS, the LEF abstract and the layout pictures |
| `make views` | the hand-off views in build/views, with a manifest (doc/integration.rst) |
| `make integration` | the views read as the top level reads them, in fresh sessions from build/views and the kit alone, and compared with flat timing; `make integration-fault` shows it failing on eight bad view sets |
| `make lint` | Verilator lint of the RTL with the kit's ICG model read in place; waivers in scripts/lint.vlt; `make lint-fault` must fail |
| `make eco-bench eco-bench-released` | the release 1.1 REPORT queue runs on the patched copy (must pass) and on the released RTL (must fail) |
| `make eco-bench-final eco-bench-final-released` | the REPORT queue runs on the ECO's routed netlist (must pass) and the release's (must fail), on the kit's cell models; about 35 min |
| `make eco-all` | release 1.1 from the committed files: the patched copy and its synthesis, the layout ECO on the released database (`make eco-layout`, with `eco-held` comparing it with the release), `eco-held-fault`, `eco-picture`, the views and integration check in build/eco/views (`eco-views`, `eco-integration`), the own checks (`eco-checks`) and `eco-signoff` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan-target check on the placed database |
| `make fourstate` | the four-state Icarus run (no control output unknown after reset) |
| `make own-checks DB=... LEF=...` | scan-shift, slvt-share, power-ratios, outline and m7-bands on a database; each has a `-fault` target that must fail |
| `make power-breakdown DB=...` | idle, one-TRP and full-load power by group and unit, from the traces of the last power-ratios run |
| `make cases` | regenerates tests/cases from the model |

build/ may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Open items

Nothing stands in signoff/pending for the release layout. What was
not run or stays weak:

- DRC ran on the 63 of the die's 315 windows that signoff draws; 41,470
  markers of 17 rules that stock blocks break too were not judged.
- The ECO stage's repair branch was not needed on the release layout. It ran
  on the route-5 layout (eco-1), where it closed hold but showed that the router
  reroutes every net with a guide, so the stage removes every signal wire and
  routes the whole block again, and that a database saved after extraction
  streams with missing M2 shapes and DRC markers. The stage now saves before
  extracting; that branch has not run since (runs/closure-1.rst).
- Hold closes with +5.0 ps at FF with the SDC's derates. The views now hold
  that variation, so the top level adds no margin of its own for the block.
- Power and IR drop use the SRAMs' Liberty and the limits' macro figures, and
  the SRAMs' timing views are typical only, so paths through them are
  estimates.
- Larger clock-tree leaves, and fewer of the delay buffers that balance the
  free-running tree (0.37 mW in the power breakdown), were not tried.
- Five mutants survive: a results-bank write bit that nothing reads, the
  unreachable negative Rx-Tx clamp, and three whose effect no port shows
  (runs/mutants-3-survivors.rst); no better test could be written for them.
- The bench never lands a REPORT in the middle of an accumulation, because
  the result unit holds a REPORT until the accumulation ends.
- Releases 1.0 and 1.0.1 lose a REPORT issued while another is queued
  (doc/interface.rst); release 1.1 fixes it. The three REPORT queue runs
  build with a latch model of the ICG cell (eco/icg_cell.sv) in
  `make eco-bench`, and in the ECO configuration they sit as an extra bench,
  which does not count at a release. A ring reset that replaces a waiting
  REPORT is described but not run.
- The ECO's router does not check corner spacing against the held wires,
  which it sees as special wiring. eco/check_routes.tcl runs the router's
  rule check around the changed nets instead, and the next round blocks the
  places it finds: the first round left four markers, the second none
  (runs/eco-layout-1.rst). The check covers a box 2 um around the changed
  nets' cells, and the signoff routing check covers the whole die.
- The layout ECO is not part of CI. It needs the released layout in
  build/flow, which takes 1 h 36 min to rebuild; `make eco-all` runs it.
- The timing views are one-sided against flat timing of the block alone; no
  modem top level was timed with them. The SRAMs' Liberty has no supply pins,
  so the netlist's SRAM supply connections find no pin in a timer.
