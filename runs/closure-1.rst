Closure run from a clean checkout
=================================

The closing layout was built by ``make signoff`` on a clean checkout, with
build/ an empty folder: synthesis of the gated RTL (synth-4), floorplan at the
frozen outline, placement, stitch, the tree with the chains restitched in leaf
order (cts-5), global route (grt-5), detailed route (route-6), the ECO stage
(eco-2), finish (final-3), stream, abstract, views and pictures, then the whole
signoff run (signoff-2), the integration check (integration-1) and the own
checks (own-2). The make was stopped twice and started again on the same
checkout: once when the floorplan shrank the die with the netlist (fixed at
957f5fb by keeping the frozen outline), and once during detailed routing, to
take the ECO stage of 1233c22, which saves its database before extracting.
Every stage of final-3 comes from the files of 1233c22, and no later commit
changes a stage's inputs.

Before and after
----------------

===================================  ==========================  ==========================
Figure                               signoff-1 (final-1)         signoff-2 (final-3)
===================================  ==========================  ==========================
Router markers after detailed route  495 (pass cap 8)            0 (5 passes, 17.9 min)
Routing shorts, LVS shorts           45, 31                      0, 0
Slew misses at SS, worst slew        187, 451 ps                 0, 271.6 ps
Setup SS / TT / FF                   +45.4 / +197.5 / +269.3 ps  +28.0 / +172.5 / +239.5 ps
Hold SS / TT / FF, both modes        +10.4 / +8.4 / -1.5 ps      +5.6 / +9.8 / +5.0 ps
Hold buffers (cells named hold)      6,545 (477.5 um2)           1,729 (126.6 um2)
Scan hops between clock leaves       8,817 of 9,625              873 of 9,623
Cells synthesized / placed           66,714 / 72,717             65,169 / 67,267
clk_core insertion at SS             384.8 ps                    375.8 ps
Clock-pin slew at TT                 44.9 ps                     28.6 ps
Port registers from the mean at SS   27.8 ps                     30.1 ps
Static IR drop, power at TT          1.45% at 68.1 mW            1.44% at 64.8 mW
SLVT share                           18.08%                      17.90%
Idle / one TRP of full load at TT    18.40% / 47.27%             13.67% / 43.83%
===================================  ==========================  ==========================

The routing markers were the M4 track phase of the macro pins
(route-5-pin-escape.rst). The slew misses went with the slew and capacitance
margin of 20% in every repair_design before routing: on the extracted database
the ECO stage found no slew, capacitance, setup or hold miss, and copied the
routed database unchanged. The hold buffers went with the leaf-order chains.

ECO stage
---------

The ECO stage ran its repair branch once, on the route-5 layout (eco-1, commit ba21b20, the
netlist before the gating change): extraction read hold at -6.5 ps (SS) and
-5.1 ps (FF) on 13 endpoints, repair put in 14 hold buffers and one repair
buffer, and after the reroute hold was +7.2 and +8.4 ps. Two findings came out
of it:

- The router reroutes every net that has a guide. With the routed wires kept,
  its first pass reported over a million markers, so the stage removes every
  signal wire and routes again on the guides (17 min at eight threads), with
  the touched nets given new guides by the incremental global route. The
  reroute of the touched nets alone was not achieved.
- A database saved after extract_parasitics streams without some of its M2
  shapes and breaks DRC rules it met before. Signoff on that final database (final-2)
  found 12 M2 shapes missing from the GDS, and 153 M2.S.6, 1,026 M3.S.6,
  18,161 V1.M2.EN.2 and 4 V1.S.3 markers, and the routing check 30,863 rule markers (26,393 of them minimum area). The
  same routed database of route-5 streamed clean when saved without extraction
  (lvs and drc pass) and with the same 10 missing shapes and the same DRC
  classes when saved after extraction. The stage now saves right after its
  route (1233c22); its repair branch has not run again since.

Worst paths
-----------

runs/signoff-2-paths.txt lists the five worst paths of each mode. The worst
setup path at SS (+28.0 ps) runs from the CDC's core_hold register to the
arithmetic and shadow gate enables of the PEs of row 2, across the array. The
next step on it would be a register of core_hold per correlator row beside the
row's strip, or the gate enables taken a cycle earlier, both RTL changes. The
worst hold paths (+5.0 ps at FF) are scan hops into SI pins and the feeder and
power-unit paths into the SRAMs, whose timing views are typical only; a hold
margin of 8 ps in the ECO stage would give more room at the top level.

Not done
--------

Larger clock-tree leaves were not tried: with the gating change the idle
ratio is within its limit, and the leaves of 12 sinks hold the clock-pin slew
at 28.6 ps. DRC ran on the 63 windows that signoff draws, not on the whole die.
