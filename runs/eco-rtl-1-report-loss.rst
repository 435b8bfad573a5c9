REPORT lost behind a running report
===================================

Reading the release RTL against the interface chapter showed that a REPORT
could be acknowledged and then never sent. The result unit holds one
report_pending flag and overwrites range_first and range_last at every
report_command, and it starts a queued report only from IDLE. The ring CDC
returns the REPORT echo four clk_core cycles after the toggle is synchronized,
whatever the result unit is doing, so the ring clears STATUS bit 3 and takes
the next REPORT and REPORT_RANGE write while the earlier REPORT still waits.
Two REPORTs issued while a report waits at rpt_ready, streams, or waits behind
an accumulation that needs its N_TA collapse into the later one.

Three bench runs were added to the ECO copy of the testbench to show it. They
fill TRP IDs 0, 1, 5 and 10 from the report_queue case, hold a report of IDs 0
and 1 at rpt_ready (or hold back the events that record the occasion's N_TA),
and issue two or three more REPORTs. Each run checks every answer against the
queue rule and then the words of every acknowledged REPORT, in order. On the
release RTL (run eco-rtl-1, ``make eco-bench-released``) all three fail:

::

   FAILS test=report_queue,reports=2, as it must on this RTL:
         REPORT 3 with REPORT_RANGE 0a0a was acknowledged, expected refused
         report_queue: REPORT 2 with REPORT_RANGE 0505 was acknowledged, the words of TRP IDs 5 never came out
   FAILS test=report_queue,reports=3, as it must on this RTL:
         REPORT 3 with REPORT_RANGE 0a0a was acknowledged, expected refused
         REPORT 4 with REPORT_RANGE 0101 was acknowledged, expected refused
         report_queue: REPORT 2 with REPORT_RANGE 0505 was acknowledged, the words of TRP IDs 5 never came out
         report_queue: REPORT 3 with REPORT_RANGE 0a0a was acknowledged, the words of TRP IDs 10 never came out
   FAILS test=report_advance, as it must on this RTL:
         REPORT 2 with REPORT_RANGE 0505 was acknowledged, expected refused
         report_advance: REPORT 1 with REPORT_RANGE 0100 was acknowledged, the words of TRP IDs 0 1 never came out

The fix holds the REPORT echo in the second stage of its delay while the
result unit's report_pending flag is set, so a REPORT stays pending until the
result unit starts it and the ring refuses the next REPORT and REPORT_RANGE
write until then. The flag becomes an output of mrtt_result and one
multiplexer is added in front of report_echo[1] in mrtt_ring_cdc. The change
is the patch of the ECO, and rtl/ keeps the release RTL. On the patched copy
(run eco-rtl-2, ``make eco-bench``) the same runs pass, with the third and
fourth REPORTs refused while the second waits and acknowledged again once it
has started.

The cell counts come from each module synthesized alone by Yosys
(``make eco-cells``). The gate column keeps the RTL's structure and turns
enables and synchronous resets into gates, because the kit's flops have
neither. The ASAP7 column is mapped by ABC onto the RVT cells at TT, and it
moved by 45 cells in mrtt_result, whose logic did not change, so it shows
ABC's restructuring rather than the ECO.

=================================  ===================  ===================
Item                               Release RTL          Patched RTL
=================================  ===================  ===================
report_queue, two REPORTs          FAIL, ID 5 lost      PASS
report_queue, three REPORTs        FAIL, IDs 5, 10      PASS
report_advance                     FAIL, IDs 0, 1       PASS
ten release bench runs             PASS                 PASS
mrtt_result flops, gates           739, 3451            739, 3451
mrtt_ring_cdc flops, gates         498, 704             498, 705
ASAP7 cells (ABC), result, CDC     3337, 1181           3292, 1193
=================================  ===================  ===================

On the patched copy, ``make eco-function`` (the signoff command with
``--only lock,design,bench`` on the ECO configuration) passed lock, design
and all ten release runs. With the three runs as an extra bench, coverage gave
98.9% of lines and 98.1% of branches with nothing new uncovered, and the
mutation check caught 28 of 30 and 17 of 20, with the survivors of the release
draw (results-bank bit 60, the negative Rx-Tx clamp, and 93, 95 and 96). That
run was held to four cores and took 13.5 minutes. The four-state run passed on
the patched RTL. The model's three new REPORT queue tests pass, and two of
them fail when the model's refusal is removed. The pass target was seen to fail on the
release RTL, and the fail target on the patched RTL.

Not checked: the ECO itself on the routed layout, gate-level simulation and
timing of the patched netlist, and the ring-reset case in which a REPORT
acknowledged after the reset replaces one still waiting (in the interface
chapter and the model only). The mutation draw did not land on the new
multiplexer. The three runs sit in a second bench of the ECO configuration,
because the design's bench allows twelve runs and has ten, so they do not
count at a release. The ECO bench build uses its own latch model of the
clock-gate cell, and it compiles at -O0, which takes about 50 s for each RTL.
