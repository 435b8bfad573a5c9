Integration notes
=================

souris_mrtt is delivered as one hard macro. ``make views`` writes its views
from the routed database into build/views, and ``make integration`` reads
them as the top level does and compares them with the database. This
chapter gives what the modem top level needs to place, route and time the
block.

Views
-----

=====================  ==============================================================
File                   Contents
=====================  ==============================================================
souris_mrtt.gds        the final stream, with the standard cells as cell references
                       and the SRAM cells empty (their layout is the top level's)
souris_mrtt.lef        the abstract, with the pins below and no M7 obstruction in the
                       bands
souris_mrtt.v          the final netlist, without supply ports
souris_mrtt_SS.lib     the timing model at SS, in functional mode
souris_mrtt_TT.lib     the timing model at TT
souris_mrtt_FF.lib     the timing model at FF
souris_mrtt_SS.spef    the extracted parasitics
souris_mrtt_TT.spef    the same file, since the platform's extraction rules hold one
                       corner
souris_mrtt_FF.spef    the same file
souris_mrtt_func.sdc   functional mode, the functional SDC followed by the scan-input
                       SDC
souris_mrtt_shift.sdc  shift mode
MANIFEST.txt           the sha256 of every file, and the database and commit they come
                       from
=====================  ==============================================================

The SDC files name the block's ports and leaf pins, so they are read on its
netlist and SPEF, for example when the top level is timed flat. They source
/opt/signoff/sdc.tcl by that path, which must exist on the machine, and set
``::clock_tree_built`` first, so that the port budgets count from the mean
clock arrival of the routed tree.

Outline and pins
----------------

The macro is 208.602 x 149.040 um. Its signal pins sit on M4 on the west and
east edges and on M5 on the north edge:

=========  =====================================================
Edge       Pins
=========  =====================================================
west       RE stream, below the timing events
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

=====  =====================  =========
Band   x from the origin      Width
=====  =====================  =========
0      24.000 to 46.912 um    22.912 um
1      92.864 to 115.776 um   22.912 um
2      161.664 to 184.576 um  22.912 um
=====  =====================  =========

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
has 470 ps, against clk_ring for scan_in[19] and clk_core for the others.
In shift mode every port has 3.0 ns. The resets are asynchronous at the pins, and the two clocks are
asynchronous to each other.

The SRAM timing views are typical only, so every figure that depends on them
is an estimate, and the SDC derates them by 10%.

Timing views
------------

Each Liberty view is written by write_timing_model in an OpenROAD session of
its own, with the routed database, its SPEF and the libraries of one corner.
With several corners loaded, the fast view would take the slow corner's
clock-to-output. The view is written from the functional SDC without its
set_driving_cell and set_load, and the top level applies its own drivers and
loads. The timer counts an input's driving cell into every arc from that
input, the clock ports included (23 to 27 ps at FF), and it times each output
at the SDC's 4 fF before the view adds the top level's load to that (12 ps too
much at SS).

The views hold functional mode only. scan_en and test_mode are 0 there, so
scan_out has no arc, and shift mode is timed flat from the netlist, the SPEF
and the shift-mode SDC. write_timing_model gives VDD and VSS plain input pins
without arcs.

write_timing_model also sets the SDC's derates aside, so the views carry no
on-chip variation. With the derates, flat timing needs up to 28 ps more setup
and hold and 29 ps more clock-to-output than the views give at SS, and 16 and
17 ps at FF. A top level that times the block by its views must allow for
this in its own margins.

Integration check
-----------------

``make integration`` reads the views in fresh OpenROAD sessions. A top level
made of one instance of the block reads the technology LEF, the abstract and
the Liberty view, and the routed database is timed flat at the same corner
with the SPEF and the functional SDC. Both sides leave out the SDC's driving
cells and derates and keep its output load. The check fails unless:

- the LEF's SIZE equals the GDS's bounding box and the die of the database,
- every signal pin lies on its edge and layer above, with the RE stream
  below the timing events, and VDD and VSS are on M9,
- the LEF, the netlist and the three Liberty views have the same signal ports
  in the same directions,
- both SDC files read on the routed database with every name matched,
- at SS and FF, every setup and hold value of an input and every
  clock-to-output of an output, for rising and falling data, is within 3 ps of
  flat timing, and neither side has a value that the other lacks.

Flat setup and hold are counted as write_timing_model counts them, from an
ideal edge at the data and clock ports. Setup is the data delay less the
clock delay plus the setup time, and hold is the clock delay less the data
delay plus the hold time.

The tolerance follows from how the views are built. A setup or hold value is
the same sum of the same delays as in flat timing, written to 0.00001 ps. A
clock-to-output holds the output buffer's delay table at the buffer's own
wire and adds the top level's load through that table, so it leaves out the
delay of that load through the wire's resistance. This term is smaller than
the wire's whole delay at the same load. Every timed output is driven by a
BUFx2 near its pin, and the slowest of these wires (re_tready) takes 2.9 ps at
SS with 4 fF, so the tolerance is 3 ps. That is well below the errors the
check is for, such as a driving cell counted into the clock port or a view
written with two corners loaded.

The comparison below is that of run integration-1, on the routed database of
run final-3 (commit 1233c22), made by ``make integration`` inside ``make
signoff``. Flat is the range of flat timing at the corner, Liberty - flat the
largest difference and the port and data edge where it occurs, and the last
column the largest excess of flat timing with the SDC's derates over the view.

======  ===============  =====  ===============  ===================  =================  ============================
Corner  Check            Ports  Flat (ps)        Liberty - flat (ps)  At                 Flat with OCV - Liberty (ps)
======  ===============  =====  ===============  ===================  =================  ============================
SS      setup            168    -304.1 to 17.2   0.00                 re_tdata[36] rise  +27.2
SS      hold             166    47.2 to 253.8    0.00                 re_tdata[20] fall  +27.5
SS      clock-to-output  76     306.8 to 543.2   -1.35                re_tready rise     +28.5
FF      setup            168    -200.2 to -27.6  0.00                 re_tdata[12] fall  +15.6
FF      hold             166    53.6 to 151.0    0.00                 re_tdata[40] rise  +15.8
FF      clock-to-output  76     183.0 to 314.4   -1.14                re_tready rise     +16.8
======  ===============  =====  ===============  ===================  =================  ============================

``make integration-fault`` builds five bad views from the good ones and
requires the check to fail on each: an FF view written with the driving
cells (all 820 FF values fail, clock-to-output by up to 27 ps), an abstract
with re_tvalid moved to the east edge, an abstract one M2 pitch wider than
the die, a TT view with rpt_valid renamed, and a shift-mode SDC that names a
port the block lacks.

Clock insertion
---------------

The top level balances its clock ports against the block's mean clock
arrival at the registers, which the port budgets are counted from (run
signoff-2):

=========  ========  ========  ========
Clock      SS        TT        FF
=========  ========  ========  ========
clk_core   375.8 ps  275.8 ps  219.9 ps
clk_ring   230.9 ps  168.6 ps  134.2 ps
=========  ========  ========  ========

The port registers lie within 30.1 ps of the clk_core mean at SS (the limit
is 5% of the period, 47.1 ps), and the clock-pin slew is at most 28.6 ps at TT.

Hold margin
-----------

The block closes with +5.0 ps of hold at FF and +5.6 ps at SS. The views carry
no on-chip variation, and flat timing with the SDC's derates needs up to
15.8 ps more hold than the FF view gives and 27.5 ps more than the SS view
(table above). A top level that times the block by its views must keep at
least that much hold margin at the block's inputs beyond what the views
state, and one that times it flat reads the derates from the SDC directly.

Power and IR drop
-----------------

At TT, in the full-load workload, the block draws 64.8 mW, of which the ten
SRAMs take 43.9 mW by their Liberty and power figures and the standard cells
the rest (run signoff-2). The standard-cell power of the idle and one-TRP
workloads relative to full load is that of the own check power-ratios (run
own-2):

==========  =======================  ================
Workload    Standard cells at TT     Of full load
==========  =======================  ================
full load   22.14 mW                 100%
one TRP     9.70 mW                  43.83%
idle        3.03 mW                  13.67%
==========  =======================  ================

The block's own static IR drop at that power is 1.44% of the supply (10.1 mV)
on VSS and 1.43% on VDD, with ideal supplies at its 13 M9 pin shapes on each
rail, so the top level's grid and bumps may take up to 1.56% of the 3% budget
at the block's pins.

Resets and test
---------------

The resets are asynchronous at the pins and synchronized inside, in any
order and for any length of at least one cycle of their clock; the interface
description's Resets section gives what each one clears and how the two
domains answer each other. Both clocks must run during reset.

In functional mode scan_en and test_mode are 0. For scan, test_mode is 1,
which makes each reset pin act directly on its domain, and scan_en is 1 to
shift. Both clock ports run at 10 ns in shift mode, and the shift-mode SDC
times it. Each scan_in[i] enters chain i, and scan_out[i] is the chain's last
output ANDed with scan_en, so it is 0 in functional mode. Each flop inverts,
because the scan flops have only QN, and the chains are ordered by clock leaf:

=======  ========  ============================================
Chains   Clock     Length
=======  ========  ============================================
0 to 18  clk_core  482 or 483 flops (482 on chains 3, 6, 9, 12, 15 and 18)
19       clk_ring  472 flops
=======  ========  ============================================

A chain of odd length returns its scan_in inverted at scan_out.
