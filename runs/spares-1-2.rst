spares-1 and spares-2: which clock the spare flops take
=======================================================

Both trials ran the spare stage (flow/spares.tcl, commit d557598) on release
1.0.1's netlist, through the clock tree and global route, to judge the stage
before release 2.0's RTL was laid out. Each placed 85 groups, 71 spread over
the rows and 14 beside the control units, feeders and NCOs, with 1,105 cells
in all. The farthest placed cell from a spare of any one function was 19.1 um.

In spares-1 each spare flop took the free-running clock of its region
(clk_core, or clk_ring near the ring node). Timing and routing were clean, but
the idle power ratio failed:

::

    power-ratios: idle 15.29% (limit 15%), one TRP 44.88% (limit 50%)

The power breakdown put 0.42 mW of the idle total on the 170 spare flops and
the clock buffers that the tree builder added for them. A spare flop on a
free-running clock toggles its clock pin every cycle, in every mode, while the
flops around it sit behind a clock gate that is off when idle.

In spares-2 each spare flop takes the clock net of most of the nine flops
nearest its group, preferring a clock gate's output where any of them is
gated. That put 82 groups on gated clk_core nets and 3 on clk_ring. A change
that uses a spare flop then gets a clock that its neighbours already use.

==========================  ================  ================  ================
Figure                      release 1.0.1     spares-1          spares-2
==========================  ================  ================  ================
setup at global route, SS   (not kept)        +20.6 ps          +6.1 ps
hold at global route, SS    (not kept)        +17.2 ps          +12.4 ps
global route overflow       0                 0                 0
SLVT share                  17.90%            (not kept)        17.51%
idle power ratio            13.67%            15.29%            13.94%
one-TRP power ratio         43.83%            44.88%            44.32%
full-load power at TT       22.14 mW          (not kept)        22.18 mW
==========================  ================  ================  ================

Release 1.0.1's figures are from its routed layout (own-2). The power ratios
of spares-2 were measured on its global-route database with placement
parasitics, after scripts/vcd_codes.py let read_vcd take the traces (the
first attempt stopped on a vector code that begins with '#'), so they are an
estimate until the routed layout of release 2.0 is measured. The setup
figures at global route differ by the tree and repair of each run and were
not read further; signoff judges the routed layout.
