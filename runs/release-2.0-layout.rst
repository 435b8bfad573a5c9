Release 2.0 layout: runs 20 to 25
=================================

Release 2.0's RTL was laid out by ``make signoff FLOW_THREADS=8``, each run
on a clean clone. Runs 20-1 and 22-1 ran the whole flow and were judged at
placement and global route before detailed routing. Runs 23-1 to 25-1 changed
only the ECO stage, and began from 22-1's routed database, copied into their
build folder: every stage before the ECO stage has the same inputs by content
in all four commits, so make kept it.

========  =======  ==========================================================
Run       Commit   What it decided
========  =======  ==========================================================
20-1      2ea0f6e  The whole flow passes every limit but equiv: four spare
                   flops behind the skid buffers' entry gates are undecided.
                   The held-wire ECO left markers and the stage routed the
                   whole block again.
21        0bab05d  The same four flops are undecided with signoff 1.6d. Moved
                   by hand to any other clock, every register is proved.
22-1      fbbd56d  Spare flops only behind clock gates that open in reset:
                   equiv passes. The held-wire ECO routes its 21 nets in two
                   rounds, but the layout fails routing, DRC and LVS, since
                   the ECO stage extracted parasitics in the session whose
                   database it then saved.
23-1      9a72198  Extraction on a copy in a session of its own: the wires
                   stream whole, and two markers remain, which the ECO's own
                   rule check had found but dropped by their names.
24-1      7f801ea  With the names read whole, the held route keeps a short at
                   a new cell's pin for three rounds and falls back to
                   routing every net again. Stopped.
25-1      7fe53b6  A held net that a marker names is routed again with the
                   changed nets: two rounds, 24 nets, no marker. The release
                   layout.
========  =======  ==========================================================

Run 20-1
--------

Synthesis took 5 min, the floorplan 17 s, the power grid 1.3 min, scan 22 s
and placement 14 min, with CI beside it. After placement setup was +159.2 ps
at SS. The spare stage placed 85 groups (71 spread over the rows, 14 beside
the control units, feeders and NCOs) with 1,105 cells, their flops on the
clock of most of the nine nearest flops: 82 groups on gated clk_core nets and
3 on clk_ring. After the tree, setup was +45.9 ps and hold +19.6 ps at SS
(+243.2 and +14.8 ps at FF) with 2,791 hold buffers. Global route had no
overflow; repair there took setup from -16.3 ps (TNS -93.2 ps) to +25.9 ps.
Detailed routing took 30 min 46 s and left no violation.

The ECO stage read extracted setup +64.6 ps and hold -0.4 ps at SS, -3.2 ps at
FF, and repaired them with 1 resize, 1 slew buffer and 12 hold buffers, 27
changed nets. Its rounds of routing with every other wire held left 20, 6 and
4 markers, corner and metal spacing against held wires, for example
u_tev_skid/_0166_ against u_timeline/_0651_, and the stage routed the whole
block again (30 min 30 s, no violation). The signoff run (signoff-20-1) then
passed every check but equiv:

::

    FAIL  equiv  5 of 6 items passed
          error registers: 4 of 9773 registers' next states are undecided:
          spare_20_flop_1, spare_20_flop_2, spare_34_flop_1, spare_34_flop_2

These four flops were the spare flops behind u_tev_skid/entry_clk and
u_re_skid/entry_clk. The other 166 spare flops were proved.

Run 21 and the equiv trials
---------------------------

The same flow on 0bab05d stopped after the stitch, and signoff 1.6d's equiv
on that database (equiv-21-1, 30 s) left the same four flops undecided. With
the four flops' clock pins moved by hand to clk_core, u_cdc/status_clk or
u_ingest/datapath_clk, every register was proved. The skid buffers' entry
registers have no reset, and their gate is built with a reset input of 0, so
it stays shut in reset. A spare flop behind it keeps an unknown state through
reset, and a metal change that uses it could not give it a synchronous reset.
The spare stage now keeps spare flops off every gate that stays shut in
reset: it finds them by tracing each gate's enable back to the reset
synchronizers' last stage, which gave exactly the four gates that the RTL
builds with a reset input of 0 (both skid entries, u_cdc/status_clk and
u_result/report_clk). A group among their flops takes the free-running clock
of its neighbourhood instead. On the same placed database equiv then passed
(equiv-21-2), and the spare check gained the rule with a planted fault.

Run 22-1
--------

The spare stage kept the four gates that stay shut in reset free of spare
flops: 79 groups took gated clk_core nets, 2 the free clk_core, 3 gated
clk_ring nets and 1 the free clk_ring. Placement was that of 20-1 (setup
+159.2 ps at SS; run 21 on 0bab05d gave the same figure and the same chains
before it stopped). After the tree setup was +45.7 ps and hold +19.6 ps at SS
(+243.1 and +14.9 ps at FF) with 2,814 hold buffers; the chains were
restitched by leaf to 491 or 492 flops on clk_core and 481 on clk_ring.
Global route had no overflow, and repair took setup at SS from -19.3 ps (TNS
-131.9 ps) to +33.4 ps. Detailed routing took 13 min 49 s with no violation.

The ECO stage read extracted setup +59.4 ps and hold +0.4 ps at SS, and hold
-1.9 ps at FF. It added 1 slew buffer and 10 hold buffers, which changed 21
nets, and routed them with every other wire held: the first round's rule
check found 2 markers and the second none. After repair setup was +59.4 ps
and hold +8.7 ps at SS, +244.5 and +8.4 ps at FF. The signoff run
(signoff-22-1) proved every register in equiv, but failed three checks:

::

    FAIL  lvs      fail gds/wires: 11 wires, vias or pins of the database are missing
                   from the GDS: on M2 at 152.754 68.157 um, ...
                   fail shorts: 1 shorts: g_col[1].u_nco/_0087_ to g_col[1].u_nco/net7632
    FAIL  drc      fail rule/V1.M2.EN.2: 17919 of 'enclosure of V1 by M2 on one side : 5nm'
    FAIL  routing  fail rules/Min_Area/M2: 24652 ... and corner-spacing markers on M2 to M5

The ECO stage had extracted parasitics in the session whose database it then
saved and passed to the held-wire route. extract_parasitics rewrites the
wires of its database: a DEF written from 5_2_route.odb before extraction
has 1,563,996 lines and one written after it 520,725, and the router's
patches are gone. The finish stage already saved before extracting for this
reason. The ECO stage now extracts on a copy in a session of its own
(flow/extract.tcl).

Runs 23-1 to 25-1
-----------------

Run 23-1 (ECO stage onwards, commit 9a72198) gave the same repair and the
same two routing rounds. The wires then streamed whole, and routing, DRC and
LVS failed on two places only: the changed net g_col[1].u_nco/net7632 shorted
to the held g_col[1].u_nco/_0087_ on M2 at 31.477 101.205 um, and the changed
u_array/g_row[2].g_col[0].u_pe/net2808 broke M3 corner spacing against a held
net. The ECO's rule check (eco/check_routes.tcl) had found both markers, but
read each marker's net names as a Tcl list, which strips the escapes of a
name such as g_col\[1\].u_nco/net7632, so it did not match the changed list
and the round was taken as clean. The own checks and the integration check
passed on this layout (own-23-1): power-ratios idle 14.00% and one TRP 44.31%
of 22.16 mW, scan shift of all 9,815 flops, SLVT 17.43%, and the spare and
pin-map checks.

Run 24-1 (7f801ea) read the names whole. Its first round found three
markers on the changed nets and blocked their places, but the next two rounds
left a short of net7632 on M2 at the new buffer's pin, first to the held
g_col[1].u_nco/_0087_ and then to u_ingest/net2012: blocking a place does not
move a wire that must reach a pin there. The stage then fell back to routing
every signal net again, and the run was stopped. Run alone on 24-1's placed
ECO database (eco-held-test-1), the route with each held net that a marker
names routed again in the next round ended clean in two rounds.

Run 25-1 (7fe53b6) is the release layout. The ECO stage's first round found
the three markers of 24-1, and the second routed the 21 changed nets and the
three held nets named (u_ring/_0280_, u_array/g_row[2].g_col[1].u_pe/_1760_
and g_col[1].u_nco/_0087_) with the other 68,871 signal nets held, and left
no marker. The flow's final report gave setup +59.4 ps and hold +8.7 ps at SS,
+244.5 ps and +8.4 ps at FF.

The signoff run on it (signoff-25-1) gave SIGNOFF PASS with 28 checks
passed: setup +59.4 / +182.9 / +245.7 ps and hold +11.4 / +13.8 / +8.4 ps at
SS / TT / FF in functional mode, shift setup +633.0 / +740.6 / +797.3 ps,
routing with no marker, short or open, DRC clean in its 63 windows and LVS
clean. The own checks (own-25-1) and the integration check (integration-25-1)
passed, and the pin-map and spare-check faults failed as required on this
layout (pin-map-fault-2, spare-check-fault-3).

Against release 1.1
-------------------

Release 1.1's figures are those of its ECO layout (eco-signoff-2, own-eco-1).

=============================  ===========================  ===========================
Figure                         Release 1.1                  Release 2.0 (25-1)
=============================  ===========================  ===========================
setup, func, SS / TT / FF      +28.0 / +172.6 / +239.5 ps   +59.4 / +182.9 / +245.7 ps
hold, func, SS / TT / FF       +5.6 / +9.9 / +5.0 ps        +11.4 / +13.8 / +8.4 ps
setup, shift, SS               +659.2 ps                    +633.0 ps
clock-pin slew at TT           28.6 ps                      50.1 ps
power at TT                    64.77 mW                     64.82 mW
IR drop, worst rail            1.44%                        1.66% (VSS)
idle / one-TRP power ratio     13.67% / 43.83%              14.00% / 44.31%
SLVT share                     17.90%                       17.43%
synthesized cells              65,074                       65,766
placed cells                   67,269                       69,025
cell area                      9,653.9 um2                  9,866.7 um2
wire length                    369,117 um                   376,241 um
flops on scan chains           9,643                        9,815 (170 spares)
utilization at the floorplan   51.56%                       51.76% (52.26% with spares)
=============================  ===========================  ===========================

The new RTL adds 692 synthesized cells, and the spares 1,105 placed cells.
Setup at SS is 31 ps better than release 1.1's; the worst paths of the two
layouts were not compared. The clock-pin slew at TT rose to 50.1 ps (limit
60 ps) and the VSS drop to 1.66% (limit 3%), both within their limits;
neither was traced further.
