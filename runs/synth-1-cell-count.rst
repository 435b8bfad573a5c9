Cell count at the first synthesis and the choice of LAG_COLS
=============================================================

The first synthesis of the whole design (OpenROAD-flow-scripts, ASAP7, LVT,
RVT and SLVT cells, empty adder map, ``-noabc``) at four lag columns gave

::

   75860 cells, 10594 flops, 70 clock gates, 16011.9 um2 with 6330.2 um2 of macros

which is half again the planned 50,000. The correlator array is about 40% of
the cells, at roughly 1,900 a PE. The requirements accept 3 to 5 lag columns
with throughput in proportion, so the same flow was run at three columns:

===========  ==========  ==============  ================  =================
LAG_COLS     PEs         cells           placed cells      profile (scaled)
===========  ==========  ==============  ================  =================
4            16          75,860          not placed        32,831
3            12          66,417          63,116 + taps     32,807
===========  ==========  ==============  ================  =================

Three columns come nearest 50,000, so LAG_COLS is 3. A profile takes 22
passes and 45,110 cycles, which scales to 32,807 for 16 passes, inside the
bound. Five columns would add four PEs and was not synthesized.

The bench, coverage and mutants were run again at three columns and pass; the
partial last pass (lags 63 to 65) exercises the dropping of lags 64 and 65 in
every profile.
