Idle power breakdown of the routed design
=========================================

The power-ratios check fails on the routed database: idle standard-cell power is
4.63 mW against 25.19 mW at full load (18.40%, limit 15%), and one TRP is
11.90 mW (47.27%, limit 50%). On the placed netlist with ideal clocks idle was
13.45%. The difference is the free-running clock tree, which draws 2.06 mW in
every run and so moves the idle ratio up by about four points.

The breakdown was taken with scripts/power_breakdown.tcl on the final database
(6_final.odb), with the libraries, constraints, TT corner, read_vcd scope and
placement parasitics of the check, and the three traces that the check
simulated from the netlist written from that database (netlist/souris_mrtt.v).
253,969 of 255,704 pins are annotated, as in the check, and the group sums match
the check's totals to 0.1 uW. Every register, clock gate and clock buffer is
classed by tracing the clock networks forward from clk_core and clk_ring
through buffers, inverters and ICGs. No clock reaches a data pin and no register
lies off both trees.

Cause
-----

Idle power is almost all clock power on ungated nets:

- the free-running tree, 2.06 mW (44% of idle). Of its 239 buffers, the 125
  clk_core leaves that drive only ungated registers take 1.16 mW (0.80 uW per
  register), the 26 BUFx24 delay buffers that hold back the gate branches to
  the depth of the register leaves take 0.37 mW, and the clk_ring tree
  0.09 mW,
- 1,920 registers on free-running clocks, 2.09 mW (45%). The 1,448 on clk_core
  draw 1.36 uW each with their data still, the 472 on clk_ring about
  0.22 uW each,
- the ten SRAM clock buffers, 0.19 mW, of which 0.13 mW is the switching of
  the SRAM clock pins.

Gated registers, gates and the gated subtrees draw 0.05 mW in idle, so every
gate is closed. The hold buffers draw 7 uW in idle (0.43 mW at full load) and
are not a cause. Leakage is 0.22 mW.

Most of the ungated clk_core registers have an enable that synthesis kept as a
feedback multiplexer, because gates in this design are only the explicit
clock-gate instances: the configuration copy in the ring CDC (286), the skid
entries (268), the skid pin registers (134), the held status (76), the report
output register (64), the results valid bits (64) and the performance figures
(65). The 161 valid and flag registers of the array are free-running by design.

.. table:: Standard-cell power by group, TT, placement parasitics

   ==========================================  ======  =======  =========  ======  =======
   Group                                         Idle  One TRP  Full load    Idle  One TRP
                                                   mW       mW         mW       %        %
   ==========================================  ======  =======  =========  ======  =======
   clock tree above the gates (free-running)    2.058    2.058      2.058    8.17     8.17
   clock gates (ICG, 55)                        0.022    0.060      0.096    0.09     0.24
   clock buffers below the gates                0.007    1.877      4.633    0.03     7.45
   SRAM clock buffers (clkbuf_sram, 10)         0.191    0.191      0.191    0.76     0.76
   registers on ungated clocks (1,920)          2.095    2.094      2.093    8.32     8.31
   registers on gated clocks (7,725)            0.022    2.712      7.845    0.09    10.77
   hold buffers (hold)                          0.007    0.258      0.431    0.03     1.02
   other combinational                          0.233    2.655      7.838    0.93    10.54
   total                                        4.634   11.905     25.185   18.40    47.27
   ==========================================  ======  =======  =========  ======  =======

.. table:: Standard-cell power by unit, TT, placement parasitics

   ======================================  ======  =======  =========  ======  =======
   Unit                                      Idle  One TRP  Full load    Idle  One TRP
                                               mW       mW         mW       %        %
   ======================================  ======  =======  =========  ======  =======
   free-running tree and SRAM buffers       2.249    2.249      2.249    8.93     8.93
   ring CDC (u_cdc)                         0.589    0.596      0.612    2.34     2.36
   correlator array (u_array)               0.357    4.941     15.939    1.42    19.62
   RE skid (u_re_skid)                      0.302    0.356      0.354    1.20     1.41
   timing-event skid (u_tev_skid)           0.277    0.321      0.320    1.10     1.27
   result unit (u_result)                   0.223    0.223      0.224    0.89     0.89
   ring node (u_ring)                       0.125    0.128      0.126    0.50     0.51
   sequencer (u_sequencer)                  0.115    0.413      0.420    0.46     1.64
   feeders (u_feeder)                       0.094    0.893      3.224    0.37     3.54
   power unit (u_power)                     0.068    0.077      0.101    0.27     0.31
   NCOs (u_nco)                             0.066    1.473      1.297    0.26     5.85
   ingest (u_ingest)                        0.059    0.086      0.095    0.23     0.34
   transmit timeline (u_timeline)           0.051    0.060      0.064    0.20     0.24
   first-path unit (u_first_path)           0.039    0.039      0.056    0.16     0.16
   top, resets, bank ports, RAM wrappers    0.019    0.049      0.105    0.07     0.19
   total                                    4.634   11.905     25.185   18.40    47.27
   ======================================  ======  =======  =========  ======  =======

Cells without a hierarchy prefix are given the unit of their loads, and the
buffers below a gate the unit of the gate.

Fix
---

Each proposed gate removes its registers' clock power and about 0.80 uW per
register of leaf buffers, and takes the same amount off full load, so the idle
ratio falls as (4.634 - S) / (25.185 - S):

=====================================================  ==========  ======  ==========
Change                                                  Registers  Saving  Idle ratio
                                                                       mW  cumulative
=====================================================  ==========  ======  ==========
gate the CDC configuration copy on start_event                286    0.62      16.35%
gate the skid entries on push, both skids                     268    0.58      14.33%
gate the skid pin registers (in_ready, tev_valid)             134    0.29      13.29%
gate the CDC held status on status_send                        76    0.16      12.68%
gate the report output register on its load                    64    0.14      12.17%
gate the results valid bits on clear or write                  64    0.14      11.65%
gate the performance figures on complete                       65    0.14      11.11%
gate the ring configuration registers on a write              286    0.12      10.66%
=====================================================  ==========  ======  ==========

Gating the SRAM clocks in their wrappers would save up to 0.15 mW more, but the
clock tree stage stops on an SRAM that is not clocked by clk_core, so it needs
a change to that stage as well. The 26 delay buffers of the free-running tree
(0.37 mW) are a further target for the tree settings, not estimated here.

Of these, commit 43e59fc gates the configuration copy, the skid entries, the
held status, the report output register, the performance figures (with the
occasion count, 69 registers) and the ring configuration (with the report
range, 298 registers), together about 1.76 mW by this estimate. The skid pin
registers stay free-running, because their enable would come straight from an
input port with 380 to 420 ps of budget. The results valid bits stay too,
since their reset and CLEAR behaviour was a review fix, and the SRAM clocks and
delay buffers are left for a later change. The ratios on the changed netlist
are those of the closing run's own checks.

Not checked
-----------

The check's own parasitics are the placement estimate. With the routed
parasitics (6_final.spef) every figure rises: idle 5.15 mW, one TRP 12.64 mW,
full load 26.33 mW, so idle is 19.55% and one TRP 48.00%. The free-running tree
grows to 2.57 mW, and the first two changes alone would reach only about 15.3%
on those figures, while the first five reach about 13.1%. The savings are
taken from this breakdown and were not confirmed by a run on changed RTL. The
timing of a gate enable taken from tev_valid, a port with a 420 ps input
budget, was not checked. The fakeram macros are left out of the ratio, as in
the check, and their power does not follow the traces. The database holds 55
clock gates and 9,173 clk_core registers, against the 54 and 9,093 given in the
clock tree chapter, and the difference was not traced.
