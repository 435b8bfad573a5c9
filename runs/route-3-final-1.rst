Third back-end run: detailed route, finish, GDS and views
=========================================================

With the profile and results banks on the M5 track phase (commit ba9ce9a),
the run from the floorplan reached global routing with no overflow and, after
repair, SS setup +24.3 ps and hold +21.6 ps (SS) and +8.3 ps (FF). The tree's
hold repair added 6,926 buffers and global-route repair 115 more.

Detailed routing found an access point for every pin. A first route
(route-3) ran on after nine passes at over a minute a pass and was stopped
after fifteen:

=====  ==========
Pass   Markers
=====  ==========
0      19,964
1      2,867
2      2,137
3      654
6      513
8      495
14     445
=====  ==========

From the fourth pass on, the markers lay almost all on macro pin edges. Of the
495 left after pass 8, 349 lie on the results bank's pin edge (x = 190.77 um),
whose 140 pins stand at a 0.144 um pitch, half that of the RE banks, and about
18 on the pin edge of each RE bank; they are shorts, end-of-line keep-outs
and spacing on M4, V4 and M5 between the via stacks that reach the pins. The
flow now stops after pass 8 (route-4, commit dd5ab6f), and those 495 markers
stand in the routed database. Repairing them needs a wider pin escape at the
results bank (for example a channel on its west side, or the bank turned so
that its pins face a wider area) and an ECO route of the nets involved; neither
has run.

The finishing stage first stopped with DPL-0050, because the filler list held
only the LVT fillers; it now offers the fillers of all three threshold
voltages. The flow's own figures on the extracted database, with both corners
loaded (5% OCV), are:

::

   clock clk_core slow: 9173 sinks, mean 384.8 ps, min 348.2, max 419.9; 204 port registers within 21.8 ps of the mean (limit 47.1)
   clock clk_core fast: 9173 sinks, mean 222.9 ps, min 202.2, max 247.0; 204 port registers within 15.1 ps of the mean (limit 47.1)
   clock pins: worst slew 51.6 ps over both corners, 0 above 60 ps
   timing slow: setup wns 45.4 tns 0.0, hold wns 3.4 tns 0.0 ps
   timing fast: setup wns 272.6 tns 0.0, hold wns -4.7 tns -4.7 ps
   final: 72717 placed cells, 10077.2 um2 without fill and taps

The stream merged the cells' layouts with vias on every layer (V1 2,769,256;
V2 492,167; V3 103,570; V4 55,045; V5 9,081; V6 40,164), the abstract left
out the three M7 band blockages, and a timing model was written for SS, TT
and FF, each in its own session. runs/layout.png shows M2 to M7 of the GDS
(M7 in teal, free inside the three bands), and runs/grt-3-congestion.png the
global-route demand, highest over the correlator strips of rows 1 and 3.
