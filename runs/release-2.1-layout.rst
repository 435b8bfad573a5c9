Release 2.1 layout: run 27
==========================

Release 2.1's RTL and floorplan were laid out by ``make signoff
FLOW_THREADS=8`` from an empty build folder, at commit 82f8ac6 for the stages
up to the ECO stage (run 27-1), and at commit f0a8eb9 for the second ECO pass
and everything after it (run 27-2). The stages before the second ECO pass
have the same inputs by content in both commits, so make kept them. The die,
ports, pin shapes and pin order are release 2.0's.

========  =======  ==========================================================
Run       Commit   What it decided
========  =======  ==========================================================
27-1      82f8ac6  The whole flow on the new RTL and M7 bands. The ECO
                   stage's held-wire route kept markers for three rounds and
                   routed every signal net again, with nothing to time the
                   new wires. Its signoff run (at 9090094) found one hold
                   miss of 1.4 ps at FF and was stopped.
27-2      f0a8eb9  A second pass of the ECO stage on that database: three
                   hold buffers, nine nets routed with every other wire held
                   in two rounds. The release layout.
========  =======  ==========================================================

Run 27-1
--------

Synthesis gave 65,711 cells (60,945 logic), 55 fewer than release 2.0's. The floorplan placed the three M7 bands at x
23.872 to 47.104, 92.672 to 115.904 and 161.472 to 184.704 um, 363 tracks
each, and the utilization was 51.84%. After placement and the spare stage
(85 groups, 1,105 cells) the tree and its repair gave setup +10.5 ps and hold
+22.9 ps at SS (+224.6 and +12.8 ps at FF), with 3,303 hold buffers. Global
route had no overflow, and repair there took setup from -19.8 ps to +16.8 ps
at SS. Detailed routing took 16 min and left no violation.

The ECO stage read extracted setup +49.6 ps and hold -6.4 ps at SS and
-16.0 ps at FF, and inserted 23 hold buffers, 46 changed nets. Its three
rounds of routing with every other wire held ended with 7, 2 and 1 markers
against held wires, among them a short on M2 between net8091 and a held
clock net of u_array/g_row[3].g_col[0].u_pe. The stage then routed every
signal net again (18 min, no violation). Nothing timed those wires before
the signoff run (signoff-27-1, commit 9090094), which passed every check up
to slack and there found one hold miss:

::

    FAIL  slack        34 of 36 items passed, 397 s
          fail hold/func/FF: -0.001412 ns (at least 0), g_row[3].u_feeder/data_odd_word[63]$_DFF_P_/QN
          to u_power/lag[3]$_SDFFE_PP0P_/SI; 1 of 20342 endpoints miss, by 0.001412 ns in all

The run was stopped there, and its own checks and views were not kept.

Run 27-2
--------

The second ECO pass (``make eco-last``) runs the unchanged ECO stage on the
first pass's database in build/flow/eco_last. Its extraction read hold
+16.0 ps at SS and -1.4 ps at FF, the miss that signoff had found, and setup
+43.1 ps at SS. It inserted three hold buffers and routed nine nets with
every other wire held: one corner-spacing marker in the first round, on
u_result/_1197_, and none in the second. The signoff run that followed
(signoff-27-2) gave:

::

    PASS  slack        36 of 36 items passed, 328 s
    PASS  clocks       16 of 16 items passed, 866 s
    PASS  drc          3 of 3 items passed, 1092 s
          note: the deck ran on 63 of the die's 315 windows; --seed draws others
          note: 43021 markers lie in 17 rules that stock blocks break too, and are not judged
    SIGNOFF PASS souris_mrtt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst hold path at FF is now u_ingest/s2_value[65] QN to the scan input
of u_cdc/core_cfg[205] (+8.3 ps), and the worst setup path at SS is
u_timeline/next_fresh to u_timeline/queue_change[105] (+43.1 ps). The
clk_core port registers lie within 41.0 ps of the mean arrival at SS (limit
47.1 ps), the worst being the RE skid's pin register, 9 ps further out than
in release 2.0.

Figures against release 2.0
---------------------------

=============================  ===========================  ===========================
Figure                         Release 2.0 (run 25-1)       Release 2.1 (run 27-2)
=============================  ===========================  ===========================
setup, func, SS / TT / FF      +59.4 / +182.9 / +245.7 ps   +43.1 / +167.9 / +234.2 ps
hold, func, SS / TT / FF       +11.4 / +13.8 / +8.4 ps      +21.8 / +15.7 / +8.3 ps
setup, shift, SS               +633.0 ps                    +658.5 ps
port registers, clk_core, SS   32.0 ps                      41.0 ps
clock-pin slew at TT           50.1 ps                      37.0 ps
power at TT                    64.82 mW                     64.93 mW
IR drop, worst rail            1.66% (VSS)                  1.45% (VSS)
idle / one-TRP power ratio     14.00% / 44.31%              14.30% / 44.54%
SLVT share                     17.43%                       17.34%
synthesized cells              65,766                       65,711
placed cells                   69,025                       69,510
cell area                      9,866.7 um2                  9,932.1 um2
wire length                    376,241 um                   376,776 um
flops on scan chains           9,815 (170 spares)           9,878 (170 spares)
utilization at the floorplan   51.76% (52.26% with spares)  51.84% (52.34% with spares)
M7 band tracks                 1,074                        1,089
=============================  ===========================  ===========================

The new RTL adds 63 flops, mostly the SLOT_COUNT transfer (a 20-bit held
copy in the ring domain and the core's 20-bit copy) and the 13-bit profile
beat count, and the clk_ring chain grows from 481 to 508 flops. Setup at SS
is 16 ps below release 2.0's on a new placement, and hold at FF the same
within 0.1 ps.

Run 28
------

``make route gds abstract FLOW_THREADS=8`` from an empty build folder on a
clean clone of 095ef2c took 108 minutes. It followed run 27 step for step:
the same ECO markers in the same three rounds, the full route, and the second
pass's two rounds. Its 5_2_route.odb, 5_3_eco.odb, 5_4_eco.odb, 6_final.odb
and 6_final.lef are byte-identical to run 27's, and its 6_final.gds has the
content sha256 of runs/release-2.1-MANIFEST.txt once the time stamps are
cleared (c34810c6...). The signoff run, the views and the own checks were not
repeated on it.

What was not run
----------------

The signoff run of 27-1 was stopped after its slack check, so its DRC, IR
drop, power, record and later checks did not run on that database. In run
27-2 the power-ratios lane of scripts/signoff.sh was stopped after 85
minutes in which gcc had not finished compiling the netlist bench at -Os
(the testbench's main process is one coroutine of 270,000 lines), so ``make
signoff`` ended with exit status 1 although every other check passed. With
the netlist bench built at -O0, ``make power-ratios`` on the same database
passed (own-27-3: idle 14.30%, one TRP 44.54% of 22.28 mW).
