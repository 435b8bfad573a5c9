First back-end run: stitch, clock tree, global route
====================================================

The back-end stages ran on the place-1 database (LAG_COLS = 3, without the
correlator strips) in a build folder of their own.

Scan stitch joined every scan flop into 20 chains by location: 19 on clk_core
of 478 or 479 flops and one on clk_ring of 472, with no chain ending on a
synchronizer's first stage. The chains invert, since SDFHx1 has only QN; the
stage writes each chain's length and parity beside its database, and the
scan-shift check shifted a pattern through all 9,565 flops of the netlist
after the clock tree.

The clock tree follows doc/clock_tree.rst. Setup and hold were then repaired
with both corners loaded:

=====================================  ===========  ==========  ==========
Point                                  SS setup     SS hold     FF hold
=====================================  ===========  ==========  ==========
after stitch, ideal clocks             +103.0       n/a         n/a
after the tree and repair              +40.6        +27.7       +14.6
global route, before repair            +28.6        +15.2       -2.6
global route, after repair             +28.1        +24.8       +10.1
=====================================  ===========  ==========  ==========

Slack in ps; TNS is 0 everywhere except -5.5 ps of FF hold before the
global-route repair. The mean clk_core arrival at SS is 378.7 ps (spread 351
to 406 ps), and the port registers lie within 19.8 ps of it (limit 47.1 ps).
The worst clock-pin slew was 53.4 ps over both corners after the tree and
63.3 ps on the global-route estimate, with 11 pins above 60 ps at SS; the
typical-corner slew, which the limit names, was not measured.

Hold repair at the tree added 4,950 buffers, most of them on the scan inputs,
where each chain joins QN to the next SI with nothing between and a skew of a
few tens of picoseconds breaks the SI hold check. The cell count rose from
64,301 after the stitch to 70,735 after global routing (4,593 hold and 1,088
clock buffers), at 54% utilization. Global routing had no overflow after
12 extra iterations (usage 36.1%, M2 45%, M3 57%); runs/grt-1-congestion.png
shows the demand from the guides relative to the mean, hottest at the mouths
of the bank channels.

Detailed routing stopped with

::

   [ERROR DRT-0255] Maze Route cannot find path of net bank_read_data\[196\] in worker of routeBox ( 63840 0 ) ( 67830 3990 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_sram_4 in worker of routeBox ( 63840 39900 ) ( 67830 43890 ).

on six nets at the pin edge of RE bank 3 (x = 67.44 um). Shifting the global
routing grid changed nothing, and blocking M5 and M6 over the banks stopped
global routing from converging. The cause is still open, so no routed
database, GDS, abstract or sign-off run exists yet. The scan swap also
recreates the flops, which drops the feeder flops from their channel regions;
the clock tree stage moves each gate to the centre of its registers instead.

Cause of the routing stop
-------------------------

Few-net detailed routes on the global-route database found the cause. Every
bank pin is a 24 nm M4 square on the macro's edge, half an M4 pitch off the
M4 tracks, inside the macro's M4 obstruction, so the router can reach a pin
only through a via from an M5 track just outside the pin edge. M5 tracks lie
at 0.012 + k x 0.048 um, and the bank width (16.72 um) and channel (8.1 um)
are not whole M5 pitches, so each bank's edge sat at a different phase of
the track grid:

=====  ===========  ===================  =====================
Bank   pin edge     nearest M5 track     detailed route
=====  ===========  ===================  =====================
1      25.900       16 nm outside        routes
5      108.980      8 nm outside         routes
6      142.420      8 nm outside         routes
3      67.440       36 nm outside        DRT-0255
4      100.880      28 nm outside        DRT-0255
7      150.520      28 nm outside        DRT-0255
=====  ===========  ===================  =====================

With only a bank's own nets left, bank 3 still failed on the same nets, so
it is not congestion. Moving bank 3 by +20 nm and bank 7 by -20 nm made both
route, and moving bank 1 by +20 nm made it fail. Removing the M7 strap over
bank 3's pins, or the M5 straps in its halo, changed nothing.

The floorplan now makes the channel 8.128 um, so that a pair is 41.568 um, a
whole number of M5 pitches, and starts the bank row so that every pin edge
has an M5 track 8 nm outside it: the R0 banks at 25.940, 67.508, 109.076 and
150.644 um and the mirrored banks ending at 17.812, 59.380, 100.948 and
142.516 um. Those R0 positions passed the first detailed-routing iteration in
the few-net runs; the mirrored side and a full route are still to be run.
