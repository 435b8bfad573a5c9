Whole sign-off of the first full pass
=====================================

``signoff run signoff/souris_mrtt.toml --record`` ran on the final database,
GDS and synthesized netlist of final-1 (flow at commit dd5ab6f), in both modes
at SS, TT and FF, in 23 minutes. The verdict was SIGNOFF FAIL with 22 checks
passed, routing, lvs, slack, electrical and exceptions failed, and sdc open.

==============  ======  ===============================================================
Check           Result  Figure or cause
==============  ======  ===============================================================
bench, gatesim  pass    10 of 10 on RTL; 20 of 20 on the synthesized and final netlists
coverage        pass    98.9% lines, 98.0% branches
mutants         pass    28 of 30 (93.3%), 17 of 20 in control (85%)
equiv, rtl      pass    with scan_en and test_mode at 0; 132 of 29,735 points by simulation
size, placement pass    66,714 synthesized cells, 72,717 placed
crossings       pass    385 crossings, no chain ending on a synchronizer's first stage
grid, macros    pass
ir, power       pass    1.45% (10.2 mV) static drop at 68.1 mW
drc             pass    0 markers in 63 of 315 windows; 42,889 stock-rule markers not judged
clocks          pass    latency 384.8 ps, skew 71.7 ps at SS; slew 44.9 ps at TT; port skew 27.8 ps
routing         fail    495 router markers, 45 shorts, at the macro pin edges
lvs             fail    31 shorts, the same markers
electrical      fail    187 pins over 320 ps of slew at SS (worst 451 ps)
slack           fail    func setup +45.4 (SS), +197.5 (TT), +269.3 ps (FF); hold -1.5 ps at FF;
                        shift setup -2.56 ns on scan port pair 19 and the bypassed resets
exceptions      fail    the shift SDC was edited while the run read it (see below)
sdc             open    scan_in has no functional budget in the limits
==============  ======  ===============================================================

The shift-mode failures came from the SDC: scan_in[19] and scan_out[19],
which shift the clk_ring chain, were timed against clk_core across the
crossing bound, and the reset pins, which in test mode drive the reset trees
directly, had a bound of one core period and missed it by 241 ps. The SDC now
times port pair 19 against clk_ring and bounds the resets by half the shift
period (commit e67edea). It was edited while the whole run was still going,
so its exceptions check read moved line numbers. The timing run timing-2
(``--only slack,electrical,sdc,constrained,exceptions,clocks,corners,parasitics --record``)
then passed exceptions, constrained and clocks, met setup in shift mode at
every corner, and left

::

   fail hold/func/FF: -0.001489 ns (at least 0), scan_in[9] to u_timeline/queue_slot[117]$_DFFE_PP_/SI; 1 of 20039 endpoints miss, by 0.001489 ns in all
   fail hold/shift/FF: -0.001489 ns (at least 0), scan_in[9] to u_timeline/queue_slot[117]$_DFFE_PP_/SI; 1 of 20031 endpoints miss, by 0.001489 ns in all
   fail slew/func/SS: 187 pins over; worst u_first_path/noise_term[35]$_DFFE_PP_/SI 0.4509 ns (at most 0.32), g_row[3].u_feeder/_0688_/A 0.4367 ns (at most 0.32)

The project's own checks ran on the same database (scripts/signoff.sh runs
them after the command; here each was run alone):

============  ======  ==========================================================
Check         Result  Figure
============  ======  ==========================================================
scan-shift    pass    20 chains, all 9,645 flops shift on the final netlist
fourstate     pass    1,804 cycles, no control output unknown after reset
slvt-share    pass    18.08% (13,144 of 72,717 placed cells)
power-ratios  fail    idle 18.40%, one TRP 47.27% of 25.19 mW full load at TT
outline       pass    aspect 1.3996, 52.12% at the floorplan
m7-bands      pass    no M7 shape in a band in 73,352 routed nets, none in the abstract
============  ======  ==========================================================

Each own check was also run on a planted fault, and each failed as it must on
this database: scan-shift-fault (one flop's scan enable tied low: SCAN SHIFT
FAIL), slvt-share-fault, power-ratios-fault (the idle and one-TRP traces
replaced by the full-load trace: 100.00% each), outline-fault and
m7-bands-fault; fourstate-fault fails in CI. No ECO stage has run, so the routing markers, the slew
misses and the hold miss stand in signoff/pending.
