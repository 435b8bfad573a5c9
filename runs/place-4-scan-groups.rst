Scan flops kept in their regions
================================

The scan swap destroys every DFFHQN flop and creates its SDFH twin, and the
new instance belonged to no group, so in place-1 to place-3 the flops of the
feeders and of the correlator strips were free to leave their regions; only
the combinational cells stayed. The swap now adds each new flop to the group
of the flop it replaces, and the strips are sized with the scan flops' area
(34.4 to 36.3 um tall before, 36.8 to 38.5 um now).

==================================  ==========  ==========
Figure                              place-3     place-4
==================================  ==========  ==========
worst setup slack at SS (ps)        +164.7      +3.2
placed standard cells               64,092      63,251
utilization after placement         51.56%      51.33%
SLVT share of placed cells          20.3%       20.6%
==================================  ==========  ==========

The worst slack fell to +3.2 ps (the same at seven and at eight threads),
still inside the 5% bar; runs/place-4-timing.txt has the report. The worst path is now the ingest's RE-bank
write bus, one register driving the data pins of all eight banks across the
166 um bank row:

::

   u_ingest/bank_data[38]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)    66.3
   place2209/Y (BUFx3_ASAP7_75t_L)                             758.7
   u_re_bank_0/u_macro/wd_in[38] (fakeram_256x64)              860.0
   library setup time                                          -50.0
   slack                                                         3.2

With the feeder flops held in the channels and the strip flops in their
strips, the ingest is pushed north-west, and the bus now spans the whole row
from there. The plan allows a register at mid-span for this bus; that is the
next change, ahead of the clock tree.
