Correlator strips above the bank pairs
======================================

The first placement at three lag columns (place-1) met timing with ideal
clocks, +124.6 ps at the slow corner, but the placer had laid the correlator
rows out as horizontal bands across the middle of the die, row 0 north of
row 1 and rows 2 and 3 pushed east, far from their bank pairs. Each feeder
then drove its row's first PE across up to 100 um, and the plan's data flow
(samples north inside a strip, twiddles east across strips) was lost.

The floorplan now gives each row an inclusive placement region the width of
its bank pair (41.54 um), starting above the bank band's halo and as tall as
the row's cells need at 60% density (34.4 to 36.3 um). The feeders keep their
channel regions.

==================================  ==========  ==========
Figure                              place-1     place-2
==================================  ==========  ==========
worst setup slack at SS (ps)        +124.6      +152.7
total negative slack                0           0
placed standard cells               63,116      64,144
utilization after placement         51.30%      51.58%
SLVT share of placed cells          20.6%       20.3%
==================================  ==========  ==========

The worst path is now inside a PE, from a twiddle operand register through an
8 x 6 product (729.6 ps of 882.4 ps required); runs/place-3-timing.txt has
the report of the next run, place-3, which differs only in the bank
row's M5 phase (+164.7 ps). Global placement warned that the 60% target density is low for
the free area inside the regions (GPL-0302) and still converged. 476 cells
sit over keep-outs before legalization, against 27 in place-1, because the
strips end at the bank band's halo; the detailed placement that follows the
scan stitch must move them. Some feeder cells of row 3 lie east of their
channel until legalization, since global placement does not hold cells to
inclusive regions.

The placed database was built from the synthesized netlist of synth-2 by the
committed floorplan, grid, scan and placement stages; the slack is with
placement parasitics and ideal clocks, so the clock tree and routing are still
to come.
