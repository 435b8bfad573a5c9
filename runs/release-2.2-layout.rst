Release 2.2 layout: run 29
==========================

Release 2.2 changes one module of release 2.1's RTL: in mrtt_ring_cdc the
core's side of the SLOT_COUNT handshake (u_slot_request_sync and
slot_taken) is also reset while core_flag or core_answer_seen is 1. It was
laid out anew, with release 2.1's floorplan script, die, ports, pin shapes
and pin order, by ``make route gds abstract images picture FLOW_THREADS=8``
from an empty build folder on a clean clone, followed by ``make signoff``.

========  =======  ==========================================================
Run       Commit   What it decided
========  =======  ==========================================================
29-1      e9ea7c6  Synthesis to placement in 14 min. The spare stage then
                   stopped with FLW-0090: its check added the farthest
                   sample point from a group's centre (15.6 um) to the
                   largest spread of any group's cells (3.8 um) and the
                   1.2 um sample slack, 20.6 um against the rule's 20 um.
29-2      45b3fb5  The spare stage judges the rule for each kind of spare on
                   its own (17.4 um, nand2, on the same placement); the
                   stages from the spare stage to the abstract and pictures
                   ran in 31 min. The release layout.
========  =======  ==========================================================

The stages up to placement have the same inputs by content at both commits,
so make kept them for run 29-2.

Why the bug was in the RTL
--------------------------

On release 2.1's RTL the request synchronizer and slot_taken were reset by
the synchronized pin alone. After a core reset of a few clk_core cycles
they left reset while the ring's request toggle still stood at 1 from the
transfer before the reset, since the ring clears it only on its first edge
with core_flag_seen at 1. The core took that toggle as an arrival, loaded
the SLOT_COUNT sent before the reset and ended slot_wait, so it left reset
with the old value, and a write acknowledged as the reset began arrived
about two clk_ring cycles after the end of the reset.

The bench shows it with the slot_count occasion 3 (slot start 38, an
absolute TA command for slot 2 with N_TA 1234, slot start 39, then slot
starts 0 and 1 and an occasion at slot 1) behind a core reset of 3 clk_core
cycles whose pin falls 6.8 ns or less ahead of the clk_ring edge that takes
byte 7 of a SLOT_COUNT write of 40, after 10240 was written and a core
reset of 60 cycles had left the request toggle at 1 (bench-29-1,
``+test=slot_count +after=core_reset_short``, and the end of ta_queue):

::

    release 2.1's RTL:
    core reset of 3 cycles under the write of SLOT_COUNT 40: tev_ready rose 20.25 ns after rst_core_n rose (4.05 clk_ring cycles), bound 29.71 ns
    BENCH FAIL at 46887.0 ns (slot_count): TA command applied off its slot with SLOT_COUNT 40 in force from the end of a short
    core reset that began as it was written (events queued through a short reset): occasion slot_count 3 reports Rx-Tx 21824
    Tc/16, expected 2080 (difference 19744, 16 x N_TA 1234)

    release 2.2's RTL:
    core reset of 3 cycles under the write of SLOT_COUNT 40: tev_ready rose 26.85 ns after rst_core_n rose (5.37 clk_ring cycles), bound 29.71 ns
    slot_count 3 (events queued through a short reset): Rx-Tx as expected
    BENCH PASS

The bound of 5 clk_ring and 5 clk_core cycles is the interface's (Resets).
``make bench-released-2.1`` keeps the failing runs (bench-29-released-1),
and ``make bench-reset-end-fault`` shows the bound check failing at
37.21 ns on an RTL whose ring sends SLOT_COUNT two clk_ring cycles late
(bench-29-fault-1).

Run 29-2
--------

Synthesis gave 65,523 cells (60,808 logic), 188 fewer than release 2.1's,
and the floorplan's utilization was 51.78%. After placement (+47.7 ps setup
at SS) and the spare stage (85 groups, 1,105 cells, every sample point
within 16.2 um of a spare of each kind) the tree and its repair inserted
2,590 hold buffers, 713 fewer than run 27. Global route had no overflow and
read setup +17.8 ps and hold +25.1 ps at SS, +10.1 ps hold at FF. Detailed
routing took 14 min and left no violation. The ECO stage's extraction read
setup +72.0 ps and hold +8.4 ps at SS, +253.6 ps and +3.5 ps at FF, so both
passes found nothing to repair and routed nothing.

The signoff run inside ``make signoff`` (signoff-29-1, commit 8d3c0a2)
passed 27 checks and failed crossings alone:

::

    FAIL  crossings    6 of 7 items passed, 245 s
          fail synchroniser/u_cdc.start_toggle: u_cdc.slot_request to u_cdc.u_slot_request_sync.meta: logic between stage 1
          (u_cdc.u_slot_request_sync.meta) and u_cdc.u_slot_request_sync.q takes u_cdc.core_flag, u_cdc.u_core_answer_sync.q
          (a clear or an enable goes under gated_by)

The new clear of the synchronizer comes from core_flag and
core_answer_seen, two registers of the core domain. With both named under
the toggles' crossing's gated_by (commit 29b15b2) crossings passes 7 of 7
on the same layout, and the signoff run ``signoff run --record`` at that
commit (signoff-29-2) gave:

::

    PASS  crossings    7 of 7 items passed, 112 s
    PASS  slack        36 of 36 items passed, 353 s
    PASS  clocks       16 of 16 items passed, 632 s
    PASS  drc          3 of 3 items passed, 1108 s
          note: the deck ran on 63 of the die's 315 windows; --seed draws others
          note: 42141 markers lie in 17 rules that stock blocks break too, and are not judged
    SIGNOFF PASS souris_mrtt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst hold path at FF is bank_write_data[29] QN to the write-data pin
of RE bank 2's SRAM (+3.8 ps), and the worst setup path at SS is
u_timeline/head_difference[7] to u_timeline/queue_count[3] (+72.0 ps). The
clk_core port registers lie within 33.9 ps of the mean arrival at SS
(limit 47.1 ps).

Figures against release 2.1
---------------------------

=============================  ===========================  ===========================
Figure                         Release 2.1 (run 27-2)       Release 2.2 (run 29-2)
=============================  ===========================  ===========================
setup, func, SS / TT / FF      +43.1 / +167.9 / +234.2 ps   +72.0 / +191.5 / +251.0 ps
hold, func, SS / TT / FF       +21.8 / +15.7 / +8.3 ps      +13.4 / +12.6 / +3.8 ps
setup, shift, SS               +658.5 ps                    +685.5 ps
port registers, clk_core, SS   41.0 ps                      33.9 ps
clock-pin slew at TT           37.0 ps                      41.8 ps
worst slew, capacitance        257.0 ps, 15.16 fF           287.2 ps, 11.12 fF
power at TT                    64.93 mW                     64.91 mW
IR drop, VDD / VSS             1.43% / 1.45%                1.51% / 1.54%
idle / one-TRP power ratio     14.30% / 44.54%              14.34% / 44.57%
SLVT share                     17.34%                       18.07%
synthesized cells              65,711                       65,523
placed cells                   69,510                       68,556
cell area                      9,932.1 um2                  9,857.2 um2
wire length, vias              376,776 um, 681,401          375,367 um, 673,169
flops on scan chains           9,878 (170 spares)           9,878 (170 spares)
utilization at the floorplan   51.84% (52.34% with spares)  51.78% (52.28% with spares)
spare reach                    17.2 um                      17.2 um
M7 band tracks                 1,089                        1,089
=============================  ===========================  ===========================

Hold at FF is 4.5 ps below release 2.1's and the closest figure to its
limit; the views written from this layout pass the integration check
(integration-29-1). The mend adds no flop: an OR of three terms feeds the
synchronous clears of the synchronizer's two stages and of slot_taken.

What was not run
----------------

``make signoff`` ended with exit status 1, since its signoff run
(signoff-29-1) failed crossings; its other lanes passed. The signoff run
was then repeated alone (signoff-29-2), not the whole of ``make signoff``.
No ECO or metal-change script was written for release 2.2: the mend is in
rtl/ and was laid out anew. The spare cells were not used. The scratch
check of the spare stage's new rule (spares-fault-29-1) ran a copy of the
stage with one cover group dropped, outside make; it is not a make target.
