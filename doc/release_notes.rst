souris_mrtt release notes
=========================

Release 1.0
-----------

Release 1.0 holds the multi-RTT measurement engine as one flat ASAP7 hard
macro of 208.602 x 149.040 um at 1.0625 GHz, with ten SRAM macros, and its
hand-off views. The layout is that of run final-3, built by ``make signoff``
on a clean checkout from the committed files, and judged by the release run
release-1 (``signoff run --release``), which gave SIGNOFF PASS, with 29 checks passed.

Contents
--------

=====================  ======================================================
Part                   Where
=====================  ======================================================
RTL                    rtl/, frozen at ce0a664 with the clock-gating change
                       of 43e59fc
constraints            constraints/, functional and shift modes
flow                   flow/, synthesis settings and OpenROAD stages to GDS
views                  written by ``make views`` into build/views (not
                       committed): GDS, LEF, netlist, SPEF, Liberty at SS,
                       TT and FF, and the SDC of both modes
documents              the specification, the interface description, the
                       integration notes, the clock tree notes and the design
                       review
records                runs/, with runs.csv naming every run
=====================  ======================================================

What was run
------------

On the release layout: the whole signoff run in both modes at SS, TT and FF
(signoff-2, which failed only on pending rows under which nothing failed, then
signoff-3 after those rows were removed, SIGNOFF PASS with 28 checks passed),
the release run (release-1), the integration check of the views against flat
timing (integration-1 and integration-2) and the own checks scan-shift,
four-state, slvt-share, power-ratios, outline and m7-bands (own-2 and own-3).
CI (``.ci/run`` on a clean clone with an empty HOME) passed its 8 steps on
commit ca431f7, whose code the release holds except the ECO stage's date fix.
The figures are in the README's target table and in runs/closure-1.rst.

What was not run
----------------

- DRC ran on the 63 of the die's 315 windows that signoff draws. The markers
  of the 17 rules that stock blocks also break are not judged.
- The ECO stage's repair branch was not needed on the release layout (the
  extracted database met every limit), so it ran only on an earlier layout of
  the same flow (eco-1), before its database was saved ahead of extraction.
- The timing views were compared with flat timing of the block alone; no
  modem top level was timed with them.
- Gate-level power uses the SRAMs' Liberty and the limits' macro figures, so
  power and IR drop are estimates.

Known limits
------------

- The SRAM timing views are typical only, so paths through the SRAMs are
  estimates at SS and FF.
- The hold margin inside the block is +5.0 ps at FF. The views carry no
  on-chip variation, and the integration notes give the margin the top level
  must keep.
- The SDC files source /opt/signoff/sdc.tcl by that path.
- When the ECO stage repairs, it removes every signal wire and routes the
  whole block again on the kept guides, because the router reroutes every net
  that has a guide.
- Five mutants survive: a results-bank write bit that nothing reads, the
  unreachable negative Rx-Tx clamp, and three whose effect no port shows
  (runs/mutants-3-survivors.rst).
- The bench never lands a REPORT in the middle of an accumulation, because
  the result unit holds a REPORT until the accumulation ends.
- The lint target needs a model of the ICG cell, which the project does not
  supply, so ``make lint`` stops on it.
