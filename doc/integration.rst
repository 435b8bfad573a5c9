Integration notes
=================

souris_mrtt is delivered as one hard macro with its GDS, LEF abstract,
Liberty views at SS, TT and FF, gate-level netlist, SPEF and the SDC of both
modes (``make views``). The Liberty views are written from the functional SDC
without its driving cell, one corner a session. This
chapter gives what the modem top level needs to place, route and time it.

Outline and pins
----------------

The macro is 208.602 x 149.040 um. Its signal pins sit on M4 on the west and
east edges and on M5 on the north edge:

=========  =====================================================
Edge       Pins
=========  =====================================================
west       RE stream (lower half), timing events (upper half)
east       report stream
north      clk_core, clk_ring, rst_core_n, rst_ring_n, ring, scan_en, test_mode, scan_in, scan_out
south      none
=========  =====================================================

The supply pins VDD and VSS are the M9 straps of the mesh, 1.6 um wide at a
16.2 um pitch. M8 and M9 carry only power inside the block.

RF-interface bands
------------------

Three vertical bands of M7 are kept free over the whole height of the block
for the RF-interface buses to the FFT. They cover a third of the core width:

=====  ====================  =====================
Band   x from the origin     width
=====  ====================  =====================
0      24.000 to 46.912 um   22.912 um
1      92.864 to 115.776 um  22.912 um
2      161.664 to 184.576 um 22.912 um
=====  ====================  =====================

No wire, strap or via of the block may lie on M7 inside a band, and the
abstract is written without M7 blockage over the block, so the bands show
free. The top level may route M7 there; M8 and M9 above the
bands carry the block's mesh.

Timing
------

The port budgets are those of the specification: 380 ps in and out on the RE
stream, 420 ps on the timing events, 470 ps on the reports and 2.5 ns on the
ring, counted from the mean clock arrival at the port registers. Every data
input is registered at the pin except rpt_ready. In functional mode scan_in
has the RE stream's budget, since it drives the first scan input of its chain.
In shift mode every port has 3.0 ns. The resets are asynchronous at the pins, and the two clocks are
asynchronous to each other.

The SRAM timing views are typical only, so every figure that depends on them
is an estimate, and the SDC derates them by 10%.
