Throughput over the bound at the first workload run
===================================================

The first workload run at four lag columns gave

::

   figures: bench_profile_cycles=33592 bench_profile_passes=16 bench_ingest_cycles=4117 bench_occasion_cycles=76647

against the bound of 33,500 cycles for 16 passes. The 16 passes take 32,768
cycles and the array fill 22, so 802 cycles came from the drain of the last
pass. The power unit then scaled each shadow by shifting one bit a cycle and
squared by shift and add, 674 to 914 cycles for the twelve to sixteen shadows
of one pass depending on the power shift.

The power unit was rebuilt as a pipeline: a one-cycle barrel shift with
saturation, one carry-save squarer over two stages shared by I and Q, and the
saturating profile add split into two 16-bit halves. A whole unload now takes
41 cycles for four rows at four columns and 33 at three.

======================  ==========  =========
Figure                  Before      After
======================  ==========  =========
unload of one pass      674-914     41
profile_cycles          33,592      32,831
======================  ==========  =========

The unit's slack at the slow corner was estimated from a mapped netlist with
ideal clocks only (+82 ps with RVT cells); placed timing comes with the flow
runs.
