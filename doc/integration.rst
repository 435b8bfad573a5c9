Integration notes
=================

souris_mrtt is delivered as one hard macro with its GDS, LEF abstract,
Liberty views, gate-level netlist, SPEF and the SDC of both modes. This
chapter gives what the modem top level needs to place, route and time it.

Outline and pins
----------------

The macro is 208.278 x 148.770 um. Its signal pins sit on M4 on the west and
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
1      92.672 to 115.584 um  22.912 um
2      161.408 to 184.320 um 22.912 um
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
input is registered at the pin except rpt_ready. In shift mode every port
has 3.0 ns. The resets are asynchronous at the pins, and the two clocks are
asynchronous to each other.

The SRAM timing views are typical only, so every figure that depends on them
is an estimate, and the SDC derates them by 10%.
