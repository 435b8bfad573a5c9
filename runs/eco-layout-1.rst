eco-layout-1: the REPORT queue fix as a layout ECO on release 1.0.1
=====================================================================

Run eco-layout-1 applied the REPORT queue patch (eco/report_queue.patch) to
the released routed database as a scripted functional ECO. It ran as
``make eco-layout`` on a clean clone of b94e6bd with 8 threads, in 11 min 3 s.
The synthesis of the patched RTL had already been done in that clone, by the
run at c432436: its inputs were unchanged, so it did not run again, and on its
own it takes about 5 min. build/flow held the released layout of run final-4.
Before starting, the stage checked that layout's sha256 (a083611f...) against
runs/release-1.0.1-MANIFEST.txt. The ECO database came out byte-identical to a
run in a working tree (sha256 5eba9d50...).

.. image:: eco-layout-1.png

The picture comes from ``make eco-picture``. The die is on the left, with the
ECO's window marked. On the right is the window drawn to the die's height,
with the three new cells in red and the footprint of the removed cell. The
eight rerouted nets are coloured by layer, and every other wire in the window
is light grey. No other wire changed.

Steps
-----

1. **Synthesis of the patched RTL.** ``make eco-synth`` runs the release's
   synthesis on the patched copy. Synthesis keeps the hierarchy, so only
   mrtt_ring_cdc and mrtt_result are mapped again. ABC restructures the whole
   mrtt_ring_cdc module (1,179 cells before, 1,232 after), so copying the
   module would have replaced far more than the change.

2. **Cone copy** (eco/cone.py). The script walks the fan-in cone of
   u_cdc/report_echo[1]'s D pin in the new netlist, back to registers and
   ports. It finds the start registers in the routed netlist by name. One
   register took the name of the port it now drives, and it is mapped by
   hand: u_result/report_waiting is u_result/report_pending. The script then
   matches each gate of the cone with a routed gate of the same function on
   the same inputs, seeing through buffers and ignoring size and threshold
   voltage. Ten gates were matched this way, among them the reset condition
   and the inverter of report_pending. Three gates had no match and became new
   cells:

   ============================  ===================  =================================
   Cell                          Master               Function
   ============================  ===================  =================================
   u_cdc/eco_report_queue_1      INVx1_ASAP7_75t_R    report_echo[0] from its QN
   u_cdc/eco_report_queue_2      NAND2x1_ASAP7_75t_R  not (waiting and not report_echo[1])
   u_cdc/eco_report_queue_3      OA211x2_ASAP7_75t_R  (waiting or report_echo[0]) and
                                                      not reset and the NAND2: the new D
   ============================  ===================  =================================

   The old D gate, u_cdc/_2137_ (NOR2x2_ASAP7_75t_SL), was left without a load
   and was swept. Nine nets change pins: the three new ones; u_cdc/_0134_,
   _0135_, _1044_ and _1278_ and u_result/_4030_, which gain or lose a pin;
   and the old D net u_cdc/_0753_, which goes with its last pins. No flop is
   added, so no scan chain changes.

3. **Placement** (eco/layout_eco.tcl). The fill goes and every start cell is
   locked. Each new cell starts at the mean place of the cells on its nets,
   and the legalizer moved the three by 1.6 um in all. Fill then returns
   (474,701 fill cells, 9 of them differing from the release's), and the
   changed nets lose their wires.

4. **Routing with every other wire held** (eco/route_held.py,
   eco/apply_routes.py). A scratch session reads the placed DEF and turns
   each of the 67,896 other routed nets into a special net whose shapes
   (1,173,158 of them) are its own wires and vias. The router then routes the
   eight changed nets alone, and the routed wires are written into the
   placed database opcode by opcode. That database keeps the netlist's
   hierarchy, under which the release was timed. The router's rule check
   then runs around the changed nets, and a second round routes them again
   with the places of its markers blocked (attempt 3 below).

5. **Finish** (eco/finish_eco.tcl). Checks supplies, placement, routing and
   antennas, writes the database, DEF and netlist, then extracts and times
   both corners. No repair was needed, so none ran.

Attempts at holding the wires
-----------------------------

- **Attempt 1: rejected.** The routed nets' DEF entries were spliced into
  the placed DEF, which was read into a new database. The wires were held,
  but a database read from DEF has none of the netlist's 113 module
  instances. read_spef then found none of the hierarchical net names
  (STA-1650, 1,001 times before the message limit). Timing read setup
  +106.3 ps and hold -45.0 ps at the slow corner and -62.2 ps at the fast,
  on nets without parasitics.
- **Attempt 2: rejected.** The wires were written into the placed database
  opcode by opcode, and timing came out equal to the release's. The routing
  check of the first ECO run (eco-signoff-1, at c432436 and cd381c5) then
  failed on three M2 and M3 corner-spacing markers between rerouted nets
  (u_cdc/_1044_ and _1278_) and held ones. The router checks corner spacing
  between its own wires, but not against the held nets, which it saw as
  special wiring.
- **Attempt 3: this run (b94e6bd).** Routing now goes in rounds
  (eco/route_rounds.sh). After each round, eco/check_routes.tcl runs the
  router's rule check on the routed database in a box 2 um around the
  changed nets' cells, and lists the markers that name a changed net. The
  next round blocks each of those places on its layer, 0.04 um around the
  marker (twice the corner spacing), and routes the eight nets again.

  The first round left four corner-spacing markers, one more than the
  signoff check had found. The second round, with those four places
  blocked, left none. Timing is still equal to the release's.

Before and after
----------------

Figures are from release-2 (the release run on final-4) and eco-signoff-1
(the ECO configuration on this database).

==============================  ==========================  ==========================
Figure                          release-2 (release 1.0.1)   eco-signoff-2 (release 1.1)
==============================  ==========================  ==========================
placed cells                    67,267                      67,269 (3 added, 1 removed)
cells moved or resized          --                          0 and 0
nets rerouted                   --                          9 (8 routed again, 1 removed)
wire length                     368,957 um                  369,117 um
setup, func SS / TT / FF        +27.963 / +172.509 /        +27.956 / +172.611 /
                                +239.450 ps                 +239.475 ps
hold, func SS / TT / FF         +5.566 / +9.756 / +4.972    +5.611 / +9.863 / +4.972
                                ps                          ps
setup, shift SS / TT / FF       +659.164 / +755.635 /       +659.164 / +755.635 /
                                +805.912 ps                 +805.912 ps
hold, shift SS / TT / FF        +5.566 / +9.756 / +4.972    +5.611 / +9.863 / +4.972
                                ps                          ps
router rule markers             0                           0 (routing check: 0 rule
                                                            violations, 0 shorts, 0 of
                                                            68,049 nets open)
DRC in the drawn windows        0 (41,470 stock markers)    0 (41,470 stock markers)
power at TT, IR drop            64.772 mW, 1.444%           64.772 mW, 1.444%
==============================  ==========================  ==========================

The new cone's worst paths, from the finishing stage's report:

- setup +474.3 ps at the slow corner (u_cdc/core_hold through
  eco_report_queue_3);
- hold +66.1 ps at the fast corner.

eco/held.py compares the released DEF with the ECO's (``make eco-held``).
All 546,129 other start cells keep their master and place. Of the 68,047
released signal nets, 68,041 keep their entry word for word, and the other
six are the five rerouted nets and the removed one. The supply wiring and
every section outside the components and nets are unchanged. Its fault
target, ``make eco-held-fault``, moves one held wire by one database unit,
and the check then fails on that net (_008_).

Goals
-----

The bounds were derived from eco/cone.py's report before the layout run.
The first configuration bounded nets_rerouted by 8, the nets that are
routed again. A logic-only run on the first database (eco-logic-1) measured
9 and failed that goal: signoff counts the removed D net as rerouted too. The
bound is now the 9 nets whose pins the plan changes, as cone.py reported
them. cells_added is 3 (bound 3), cells_removed 1, cells_resized 0, and
cells_moved 0 (bound 0).

Views and integration
---------------------

``make eco-views`` wrote the hand-off views from this layout into
build/eco/views (views-eco-1) on the same clean clone. Its manifest is
runs/release-1.1-MANIFEST.txt:

- database sha256 5eba9d50...;
- stream sha256 383e9d91..., and 0cfdff09... with the time stamps cleared.

``make eco-integration`` read them in fresh sessions and passed
(integration-eco-1, 15 min). Every one of the 20,121 functional and 2,753
shift-mode endpoints has its slack under the SDC views within 0.001 ps of the
project's SDC, at SS, TT and FF. Against flat timing with the derates, the
Liberty views are never optimistic, and are pessimistic by:

========  ============  ============  ===================  ===================  =========
View      Setup         Hold          Clock-to-output,     Clock-to-output,     Tolerance
                                      late                 early
========  ============  ============  ===================  ===================  =========
func SS   2.00 to 5.45  1.75 to 5.96  1.11 to 4.77         0.96 to 4.77         14.55
func TT   3.77 to 7.04  4.04 to 7.15  2.49 to 5.21         2.62 to 5.75         15.35
func FF   3.61 to 7.22  4.16 to 7.90  2.20 to 5.83         2.84 to 5.88         14.49
shift SS  2.27 to 5.45  1.75 to 5.71  1.11 to 4.77         1.51 to 4.77         14.69
shift FF  3.63 to 7.22  4.16 to 7.90  2.20 to 5.83         2.89 to 5.88         14.49
========  ============  ============  ===================  ===================  =========

All figures are in ps, and they equal those of release 1.0.1 (integration-3).
The ECO's paths run between core registers, not ports. An earlier set of
views was written from the first ECO layout (views-eco-0, at cd381c5), and
the integration check passed on those too (integration-eco-0). Both sets
come from the same commands.

Own checks
----------

``make eco-checks`` ran on the ECO's database and netlist in the same clone
(own-eco-1, 74 min beside the other runs), and every check passed:

- scan-shift: all 9,643 flops on 20 chains shift;
- slvt-share: 17.90%;
- power-ratios: idle 13.67% and one TRP 43.83% of 22.14 mW full load at TT
  (3.03 and 9.70 mW);
- outline: die 208.602 x 149.040 um, aspect 1.3996, start utilization 51.56%;
- m7-bands: 0 shapes in the three bands, in the routing and in the abstract;
- four-state, on the patched RTL: 1,804 cycles with no unknown control
  output after reset.

``make eco-held-fault`` failed the held-layout check on its planted fault, as
required.

REPORT queue runs on the routed netlists
----------------------------------------

The three REPORT queue runs were also simulated on the routed netlists, with
the kit's cell models, as the power-ratios check does. They ran in the
working tree at 7371f3d, on netlists byte-identical to the clean clone's. A
build at -O0 had not finished its first run after 26 min, so the bench is
built optimized, in 34 min, and the three runs go side by side, about 7 min
each at 132 to 139 ns/s.

- **The ECO's netlist** (``make eco-bench-final``, eco-gate-1): all three
  pass.
- **Release 1.0.1's netlist** (``make eco-bench-final-released``,
  eco-gate-released-1): all three fail on the REPORT queue check, as on the
  RTL:

::

   FAILS test=report_queue,reports=2: the words of TRP IDs 5 never came out
   FAILS test=report_queue,reports=3: the words of TRP IDs 5 and 10 never came out
   FAILS test=report_advance: the words of TRP IDs 0 1 never came out

Release run
-----------

Run release-3 was ``make eco-layout`` and then
``make eco-signoff SIGNOFF_ARGS=--release``, on a clean clone of 4b627e2
with build/ copied from the clone above. The layout stages found their
inputs unchanged and did not run. Only the abstract was written again,
because its rule goes by file dates. The signoff run took 29 min 16 s, and
its check lines, without their times, were:

::

   PASS  lock         1 of 1 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  frozen       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  macros       15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed
   SIGNOFF PASS souris_mrtt-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
