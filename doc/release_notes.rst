souris_mrtt release notes
=========================

Release 2.2
-----------

Release 2.2 is a base-layer revision of release 2.1. It mends one fault of
the RTL on a new layout with release 2.1's die, ports, pin shapes and pin
order, so that the modem top level takes it in the same slot.

Changes of behaviour
~~~~~~~~~~~~~~~~~~~~

A core reset ends only with the SLOT_COUNT that the ring sends after it has
seen the reset, so the register's value is in force from the end of every
core reset, that of a write acknowledged as the reset begins included
(interface, Resets and Timing events). In release 2.1 a core reset of a few
clk_core cycles could end with the value of the ring's last transfer before
the reset, and such a write came into force up to about 2 clk_ring cycles
after the reset ended, so TA commands taken in the first cycles could be
judged with the earlier value.

A core reset still ends within 5 clk_ring and 5 clk_core cycles after
rst_core_n rises, with clk_core at least three times as fast as clk_ring,
as in this block. The SLOT_COUNT write bound, the throughput (45,110 cycles
a profile in 22 passes, 32,807 when scaled to 16) and the port budgets are
those of release 2.1.

Layout
~~~~~~

Run signoff-29-2 at commit 29b15b2 gave SIGNOFF PASS with 28 checks passed
on the layout of run 29-2 (runs/release-2.2-layout.rst):

============================  ======================================================
Figure                        Release 2.2 (release 2.1)
============================  ======================================================
setup, func, SS / TT / FF     +72.0 / +191.5 / +251.0 ps (+43.1 / +167.9 / +234.2)
hold, func, SS / TT / FF      +13.4 / +12.6 / +3.8 ps (+21.8 / +15.7 / +8.3)
setup, shift, SS / TT / FF    +685.5 / +765.2 / +808.8 ps (+658.5 / +757.9 / +810.4)
port registers, clk_core      within 33.9 ps of the mean at SS (41.0)
clock-pin slew at TT          41.8 ps (37.0)
power at TT, IR drop          64.91 mW, VDD 1.51% and VSS 1.54% (64.93 mW, 1.45%)
idle and one-TRP power        14.34% and 44.57% of 22.25 mW (14.30% and 44.54%)
cells                         65,523 synthesized, 68,556 placed (65,711 and 69,510)
spare cells                   1,105 in 85 groups: 1.64% of the logic cells and
                              1.56% of their area, each function within
                              17.2 um of every placed cell (17.2 um)
utilization                   51.78% at the floorplan, 52.28% with the spares
                              (51.84%, 52.34%)
SLVT share                    18.07% (17.34%)
scan                          9,878 flops on 20 chains, 170 spare flops among them
M7 bands                      1,089 tracks, 0 shapes inside
wire                          375,367 um, 673,169 vias (376,776 um)
views                         runs/release-2.2-MANIFEST.txt, with the spare map
                              souris_mrtt_spares.tsv
============================  ======================================================

What was run
~~~~~~~~~~~~

- ``make route gds abstract images picture FLOW_THREADS=8`` from an empty
  build folder on a clean clone: run 29-1 (e9ea7c6) through placement,
  where the spare stage's check stopped it, and run 29-2 (45b3fb5) from the
  spare stage on. ``make signoff`` then ran the signoff run (signoff-29-1:
  27 passed, crossings failed on the synchronizer's new clear, which the
  configuration did not yet name), the views and ``make integration``
  (integration-29-1: INTEGRATION PASS) and the own checks (own-29-1).
  ``signoff run --record`` at 29b15b2 gave SIGNOFF PASS (signoff-29-2).
- The release run ``signoff run --release`` on a clean clone of 5640189 with
  that layout (release-6): SIGNOFF PASS with 29 checks passed, the record
  check included. The manifest step of ``make views`` on the same clone
  wrote runs/release-2.2-MANIFEST.txt.
- ``make pin-map-fault``, ``make spare-check-fault`` and ``make
  m7-bands-fault`` fail as required on the final layout (faults-29-1).
- ``make bench-released-2.1`` (bench-29-released-1): ta_queue and the
  slot_count run behind a short core reset under the SLOT_COUNT write fail
  on release 2.1's RTL, each with Rx-Tx 19,744 Tc/16 off (16 x N_TA 1234),
  and the other eleven runs pass there. All twelve runs pass on release
  2.2's RTL (bench check of signoff-29-2). ``make bench-reset-end-fault``
  fails the bench's bound on the end of the core reset as required
  (bench-29-fault-1).
- CI on a clean clone, 15 steps in 17 min 15 s (ci-30-1, commit e84aad1).

Known limits
~~~~~~~~~~~~

- No metal-only change with the spares has been made yet. Two spare groups
  on clk_core have their flops on the free-running clock (one in release
  2.1).
- Hold at FF closes with +3.8 ps, 4.5 ps less than release 2.1's, on the
  write data of an RE bank's SRAM, whose timing view is typical only.
- The other known limits are those of release 2.0.

Release 2.1
-----------

Release 2.1 is a base-layer revision of release 2.0. It fixes two faults of
the RTL and widens the M7 bands to the modem's third of the tracks, on a new
layout with release 2.0's die, ports, pin shapes and pin order, so that the
modem top level takes it in the same slot. The design review's Release 2.0
reading gives the failing cases (B1 to B3).

Changes of behaviour
~~~~~~~~~~~~~~~~~~~~

======  ==================================================================
Case    In release 2.1
======  ==================================================================
B1      re_tready falls in the cycle after the last beat of each profile
        has crossed the port, and stays 0 until the ingest opens for the
        next profile or occasion. Beats of a next occasion stay at the
        source, through a core reset too (interface, RE stream).
B2      The timeline judges TA commands, slot records and the occasion slot
        with the SLOT_COUNT that the register holds, from a few cycles after
        the write, and from the end of a core reset (interface, Timing
        events).
B3      The three M7 bands hold 363 tracks each, 1,089 of the die's 3,260
        M7 track positions, at least the third (1,087) that the modem
        reserves. Release 2.0's held 1,074 (integration notes,
        RF-interface bands).
======  ==================================================================

The throughput is unchanged: a profile takes 45,110 cycles in 22 passes,
32,807 when scaled to 16. The port budgets are those of release 2.0.

Layout
~~~~~~

Run signoff-27-2 at commit f0a8eb9 gave SIGNOFF PASS with 28 checks passed
on the layout of run 27 (runs/release-2.1-layout.rst):

============================  ======================================================
Figure                        Release 2.1 (release 2.0)
============================  ======================================================
setup, func, SS / TT / FF     +43.1 / +167.9 / +234.2 ps (+59.4 / +182.9 / +245.7)
hold, func, SS / TT / FF      +21.8 / +15.7 / +8.3 ps (+11.4 / +13.8 / +8.4)
setup, shift, SS / TT / FF    +658.5 / +757.9 / +810.4 ps (+633.0 / +740.6 / +797.3)
port registers, clk_core      within 41.0 ps of the mean at SS (32.0)
clock-pin slew at TT          37.0 ps (50.1)
power at TT, IR drop          64.93 mW, VDD 1.43% and VSS 1.45% (64.82 mW, 1.66%)
idle and one-TRP power        14.30% and 44.54% of 22.28 mW (14.00% and 44.31%)
cells                         65,711 synthesized, 69,510 placed (65,766 and 69,025)
spare cells                   1,105 in 85 groups: 1.62% of the logic cells and
                              1.55% of their area, each function within
                              17.2 um of every placed cell (17.5 um)
utilization                   51.84% at the floorplan, 52.34% with the spares
                              (51.76%, 52.26%)
SLVT share                    17.34% (17.43%)
scan                          9,878 flops on 20 chains, 170 spare flops among them
                              (9,815)
M7 bands                      1,089 tracks, 0 shapes inside (1,074)
wire                          376,776 um, 681,401 vias (376,241 um)
views                         runs/release-2.1-MANIFEST.txt, with the spare map
                              souris_mrtt_spares.tsv
============================  ======================================================

What was run
~~~~~~~~~~~~

- ``make signoff FLOW_THREADS=8`` from an empty build folder: run 27-1
  (82f8ac6) through the ECO stage, and run 27-2 (f0a8eb9) from there
  through the second ECO pass, finish, stream, abstract, the signoff run (signoff-27-2: SIGNOFF PASS, 28 passed), the views and
  ``make integration`` (integration-27-2: INTEGRATION PASS) and the own
  checks (own-27-2: scan-shift, four-state, SLVT share, outline, M7 bands,
  pin map and spare check, all passed). Its power-ratios lane was stopped
  after 85 minutes in which gcc had not compiled the netlist bench at -Os,
  so ``make signoff`` ended with exit status 1. The netlist bench is now
  built at -O0, and ``make power-ratios`` on the same layout passed
  (own-27-3, commit 121bcb6).
- The release run ``signoff run --release`` on a clean clone of 095ef2c with
  that layout (release-5): SIGNOFF PASS with 29 checks passed, the record
  check included.
- ``make bench-released-2.0`` (bench-27-released-1): the stream-close part
  of sparse_rows, the slot_count part of ta_queue, the SLOT_COUNT checks of
  reset_core and reset_ring, the stream_close run at LAG_COLS 3 and 5 and
  the four slot_count runs fail on release 2.0's RTL, and the other eight
  runs pass there. All twelve runs pass on release 2.1's RTL (bench check of
  signoff-27-2), and ``make bench-stream-close`` passes at LAG_COLS 3 and 5.
- ``make m7-bands-fault``, ``make pin-map-fault`` and ``make
  spare-check-fault`` fail as required on the final layout (faults-27-2),
  and ``make check-floorplan-fault`` in CI.
- CI on a clean clone, 14 steps in 14 min 30 s (ci-28-1, commit c206884).

Known limits
~~~~~~~~~~~~

- The first ECO pass of run 27 ended its held-wire route with a marker
  after three rounds and routed every signal net again. The second pass then
  routed its nine nets with every other wire held.
- No metal-only change with the spares has been made yet. One spare group
  on clk_core has its flops on the free-running clock.
- The other known limits are those of release 2.0.

Release 2.0
-----------

Release 2.0 is the next base-layer revision of the macro. Its RTL takes
release 1.1's REPORT queue fix and three more fixes, its layout holds spare
cells so that the next fix can be made in metal only, and it keeps release
1.1's footprint and pin map, so that the modem top level takes it in the same
slot.

Changes of behaviour
~~~~~~~~~~~~~~~~~~~~

======  ==================================================================
Case    In release 2.0 (design review, Release 1.0 and Release 1.1 readings)
======  ==================================================================
A1      A REPORT stays pending until the result unit starts it, and the
        ring refuses the next REPORT and REPORT_RANGE write until then (the
        REPORT queue of release 1.1, now in rtl/).
A2      The ring refuses CLEAR while a REPORT is pending. A CLEAR is
        acknowledged only after the waiting REPORT has started, and then
        acts when that report ends, so every acknowledged REPORT sends the
        valid entries of its range once (interface, Requests that meet).
A3      The ring node's byte position counts every valid byte, in ring
        reset too, and only a gap clears it. A ring reset that ends inside a
        frame of back-to-back frames lets the rest of that frame pass as a
        gap, and the first whole frame after it is served.
A4      An occasion whose slot passes without a record ends at the first
        record past its slot: its results are dropped, the late-start flag
        is set and the occasion completes, so START, REPORT and CLEAR are
        served again.
gaps    A sticky flag set in the same cycle as CLEAR stays set; a core reset
        drops a START, CLEAR or REPORT still pending in the ring (interface,
        Status and Resets).
======  ==================================================================

Layout
~~~~~~

The layout is new, on release 1.1's die, ports, pin shapes and pin order
(constraints/souris_mrtt_pins.csv, generated from release 1.1's abstract).
Run signoff-25-1 at commit 7fe53b6 gave SIGNOFF PASS with 28 checks passed:

============================  ======================================================
Figure                        Release 2.0 (release 1.1)
============================  ======================================================
setup, func, SS / TT / FF     +59.4 / +182.9 / +245.7 ps (+28.0 / +172.6 / +239.5)
hold, func, SS / TT / FF      +11.4 / +13.8 / +8.4 ps (+5.6 / +9.9 / +5.0)
setup, shift, SS / TT / FF    +633.0 / +740.6 / +797.3 ps (+659.2 / +755.6 / +805.9)
power at TT, IR drop          64.82 mW, VSS 1.66% (64.77 mW, 1.44%)
idle and one-TRP power        14.00% and 44.31% of 22.16 mW (13.67% and 43.83% of 22.14)
cells                         65,766 synthesized, 69,025 placed (65,074 and 67,269)
spare cells                   1,105 in 85 groups: 1.63% of the logic cells and
                              1.56% of their area, each function within 17.5 um
                              of every placed cell (none)
utilization                   51.76% at the floorplan, 52.26% with the spares
SLVT share                    17.43% (17.90%)
scan                          9,815 flops on 20 chains, 170 spare flops among them
                              (9,643)
wire                          376,241 um, 679,777 vias (369,117 um)
views                         runs/release-2.0-MANIFEST.txt, with the spare map
                              souris_mrtt_spares.tsv
============================  ======================================================

What was run
~~~~~~~~~~~~

- ``make signoff`` on clean clones: runs 22-1 (fbbd56d) to detailed
  routing, and 25-1 (7fe53b6) from its routed database through the ECO stage,
  finish, stream, abstract, the signoff run (signoff-25-1: SIGNOFF PASS, 28
  passed), the views and ``make integration`` (integration-25-1: INTEGRATION
  PASS) and the own checks (own-25-1: scan-shift, four-state, SLVT share,
  outline, M7 bands, pin map, spare check and power ratios, all passed).
- The release run ``signoff run --release`` on a clean clone of 0ecb727
  with that layout (release-4): SIGNOFF PASS with 29 checks passed, the record check included.
- ``make bench-released`` (bench-20-released-1): the runs of A2, A3 and A4
  fail on release 1.1's RTL, and the REPORT queue runs pass there; all
  pass on 2.0's RTL. ``make pin-map-fault`` and ``make spare-check-fault``
  fail as required on the final layout (pin-map-fault-2,
  spare-check-fault-3).
- CI on a clean clone, 11 steps in 14 min 46 s (ci-22-1).

Earlier layouts of 2.0 failed and are recorded in
runs/release-2.0-layout.rst: four spare flops behind the skid buffers' entry
gates, which stay shut in reset, were left undecided by equiv (signoff-20-1),
so spare flops now hang only behind gates that open in reset; and the ECO
stage's held-wire route needed two fixes, extraction on a copy of the
database (signoff-22-1) and a rule check that reads escaped net names
(signoff-23-1), before its held nets named by a marker were routed again
(eco-25-1).

Known limits
~~~~~~~~~~~~

- The ECO stage held every wire but those of 24 nets: the 21 it changed,
  and three held nets that its rule check named beside them and that it
  routed again. No metal-only change with the spares has been made yet.
- Three spare groups have their flops on a free-running clock.
- The other known limits are those of release 1.1, without the lost REPORT
  and without the three faults that release 2.0 fixes.

Release 1.1
-----------

Release 1.1 fixes a REPORT that releases 1.0 and 1.0.1 lose. In those
releases, a REPORT issued while another waits behind a running report or an
N_TA wait replaces the waiting one's range. From release 1.1, a REPORT stays
pending until the result unit starts it, and until then the ring refuses
the next REPORT and REPORT_RANGE write (the specification's Report queue
section; the interface description's Report stream section; design review
row A1).

The fix is a functional ECO on the routed database of release 1.0.1. The RTL
under rtl/ stays that of release 1.0. The change is the patch
eco/report_queue.patch, which ``make eco-copy`` applies to a copy under
build/eco, and the layout comes from ``make eco-layout`` (run eco-layout-1,
commit b94e6bd):

============================  ======================================================
Change                        In release 1.1
============================  ======================================================
logic                         u_cdc/report_echo[1] holds while the result unit's
                              REPORT flag is set: three new cells
                              (eco_report_queue_1 to _3: INV, NAND2, OA211), the
                              old D gate u_cdc/_2137_ removed, no flop added
placement                     no start cell moved or resized; nine fill cells
                              differ around the new cells
routing                       eight nets routed again (184 um), one removed; the
                              other 68,041 signal nets and the supply wiring are
                              unchanged word for word
timing                        worst setup +27.956 ps and hold +4.972 ps, as in
                              release 1.0.1 within 0.11 ps at every corner and
                              mode
views                         written from the ECO layout:
                              runs/release-1.1-MANIFEST.txt
============================  ======================================================

What was run
------------

- The ECO configuration (eco/souris_mrtt_eco.toml). It has release 1.0.1's
  locked limits and a [frozen] table on its database. Its run gave SIGNOFF
  PASS with 29 checks passed (eco-signoff-2), including equivalence with the
  resynthesized patched RTL, frozen ports, pins, pin order, outline,
  placement and clock tree, and the goals cells_moved 0, cells_added at most
  3 and nets_rerouted at most 9.
- The release run ``signoff run --release`` on the ECO configuration
  (release-3, on a clean clone of 4b627e2): SIGNOFF PASS with 30 checks
  passed.
- The own checks on the ECO's database (own-eco-1), all passed:
  scan-shift (9,643 flops on 20 chains), slvt-share (17.90%), power-ratios
  (idle 13.67% and one TRP 43.83% of 22.14 mW), outline, m7-bands, and
  four-state on the patched RTL.
- The three REPORT queue runs at gate level, on the kit's cell models
  (eco-gate-1 and eco-gate-released-1). They pass on the ECO's routed
  netlist. On release 1.0.1's they lose TRP IDs 5; 5 and 10; and 0 and 1,
  as on the RTL.
- ``make integration`` on the views written from the ECO layout
  (integration-eco-1): INTEGRATION PASS. Every endpoint is within 0.001 ps,
  and the Liberty views are 0.96 to 7.90 ps pessimistic and never
  optimistic, as in release 1.0.1.

The goal on nets_rerouted was first set to 8, the nets that are routed
again. signoff's figure also counts the D net that the ECO removes, and
measured 9, so the bound became the nine nets whose pins the plan changes
(runs/eco-layout-1.rst). The first ECO layout failed the routing check on
three corner-spacing markers against held wires. The route now goes in
rounds, each checked by the router's rule check (eco/check_routes.tcl).

Known limits of release 1.1 are those of release 1.0.1, except for the lost
REPORT. The three REPORT queue runs are an extra bench that does not count at
a release, because the release bench is full.

Release 1.0.1
-------------

Release 1.0.1 holds the layout of release 1.0 unchanged, with hand-off views
that the modem top level reads as they are. The layout was rebuilt from
the committed files of release 1.0 (run final-4). Its database is
byte-identical to release 1.0's, with sha256
a083611f0555b92015c6700c2ee80e4f5513206c99e1da28e16f27382de1ff92. The stream
has sha256 46a72ee3d854f1cf4bba383d484bb81c1145813f14c37a2521a7149f6deec30f,
which differs from every earlier stream because the writer stamps the date
of writing into it. With those stamps cleared, two streams written from the
database are equal (runs/release-1.0.1-views.rst). The release run release-2
(``signoff run --release``) on it gave SIGNOFF PASS with 29 checks passed, and
every figure of release 1.0 stands.

============================  ======================================================
Change                        In release 1.0.1
============================  ======================================================
SDC views                     one file per mode and corner that reads alone: no
                              ``source``, no variable set beforehand, every port
                              budget a number for the routed tree
Liberty views                 measured with the SDC's derates, as late and early
                              libraries at SS, TT and FF in functional mode and at
                              SS and FF in shift mode; setup and hold over the
                              port slews, clock-to-output over the clock slew and
                              output load; never optimistic against flat timing
supplies                      pg_pin groups with a voltage map in the Liberty,
                              inout ports in the netlist, as in the LEF and the
                              stream
parasitics                    one SPEF, named for the nominal interconnect that
                              the kit's extraction rules hold
integration check             reads only the views and the kit's libraries; three
                              new faults (views without variation, an SDC that
                              sources a file, VDD as a signal pin)
manifest                      runs/release-1.0.1-MANIFEST.txt, generated by
                              ``make views``
lint                          ``make lint`` reads the kit's ICG model in place and
                              runs to the end, with its waivers listed
============================  ======================================================

``make views`` on a clean checkout of 8a24195 wrote the views (views-2), and
``make integration`` passed on them (integration-3): every endpoint's slack
under the SDC views was within 0.001 ps of the project's SDC in both modes at
SS, TT and FF, and the Liberty views stood 0.96 to 7.90 ps on the safe side
of flat timing with the derates. ``make integration-fault`` failed the check
on each of its eight bad view sets (integration-fault-1), and ``make lint``
passed (lint-1). No modem top level was timed with the views.

Known limits of release 1.0.1 are those of release 1.0 below, except that the
views now carry the block's variation, the SDC views need nothing outside
them and the lint runs. Releases 1.0 and 1.0.1 also lose a REPORT that is
issued while another one is queued behind a running report, which release
1.1 is to fix (the interface description's Report stream section).

Release 1.0
-----------

Release 1.0 holds the multi-RTT measurement engine as one flat ASAP7 hard
macro of 208.602 x 149.040 um at 1.0625 GHz, with ten SRAM macros, and its
hand-off views. The layout is that of run final-3, built by ``make signoff``
on a clean checkout from the committed files, and judged by the release run
release-1 (``signoff run --release``), which gave SIGNOFF PASS, with 29 checks passed.

Contents
--------

=====================  ======================================================
Part                   Where
=====================  ======================================================
RTL                    rtl/, frozen at ce0a664 with the clock-gating change
                       of 43e59fc
constraints            constraints/, functional and shift modes
flow                   flow/, synthesis settings and OpenROAD stages to GDS
views                  written by ``make views`` into build/views (not
                       committed): GDS, LEF, netlist, SPEF, Liberty at SS,
                       TT and FF, and the SDC of both modes
documents              the specification, the interface description, the
                       integration notes, the clock tree notes and the design
                       review
records                runs/, with runs.csv naming every run
=====================  ======================================================

What was run
------------

On the release layout: the whole signoff run in both modes at SS, TT and FF
(signoff-2, which failed only on pending rows under which nothing failed, then
signoff-3 after those rows were removed, SIGNOFF PASS with 28 checks passed),
the release run (release-1), the integration check of the views against flat
timing (integration-1 and integration-2) and the own checks scan-shift,
four-state, slvt-share, power-ratios, outline and m7-bands (own-2 and own-3).
CI (``.ci/run`` on a clean clone with an empty HOME) passed its 8 steps on
commit ca431f7, whose code the release holds except the ECO stage's date fix.
The figures are in the README's target table and in runs/closure-1.rst.

What was not run
----------------

- DRC ran on the 63 of the die's 315 windows that signoff draws. The markers
  of the 17 rules that stock blocks also break are not judged.
- The ECO stage's repair branch was not needed on the release layout (the
  extracted database met every limit), so it ran only on an earlier layout of
  the same flow (eco-1), before its database was saved ahead of extraction.
- The timing views were compared with flat timing of the block alone; no
  modem top level was timed with them.
- Gate-level power uses the SRAMs' Liberty and the limits' macro figures, so
  power and IR drop are estimates.

Known limits
------------

- The SRAM timing views are typical only, so paths through the SRAMs are
  estimates at SS and FF.
- The hold margin inside the block is +5.0 ps at FF. The views carry no
  on-chip variation, and the integration notes give the margin the top level
  must keep.
- The SDC files source /opt/signoff/sdc.tcl by that path.
- When the ECO stage repairs, it removes every signal wire and routes the
  whole block again on the kept guides, because the router reroutes every net
  that has a guide.
- Five mutants survive: a results-bank write bit that nothing reads, the
  unreachable negative Rx-Tx clamp, and three whose effect no port shows
  (runs/mutants-3-survivors.rst).
- The bench never lands a REPORT in the middle of an accumulation, because
  the result unit holds a REPORT until the accumulation ends.
- The lint target needs a model of the ICG cell, which the project does not
  supply, so ``make lint`` stops on it.
