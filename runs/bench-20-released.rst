Release 2.0 bench on release 1.1's RTL
======================================

Release 2.0 fixes three faults of release 1.1: a CLEAR acknowledged while a
REPORT waits in the result unit empties that REPORT, a ring reset that ends
inside a frame leaves the ring node out of step with the frames, and an
occasion whose slot passes without a record keeps the core busy. Two bench
runs were added for them, which brings the bench to twelve runs.

``report_order`` first runs the three REPORT queue runs of release 1.1 on one
set of results (report_advance, then report_queue with two and with three
REPORTs). It then resets the ring behind a waiting REPORT three times: with
nothing after the reset, with a REPORT acknowledged after it, which must
replace the waiting one, and with a CLEAR acknowledged after it, which must act
before the waiting REPORT. Last come two CLEARs against a waiting REPORT, one
behind a report held at rpt_ready and one behind an accumulation. In each, the
first CLEAR must be refused while the REPORT is pending, and a second CLEAR,
written after the REPORT has started and while its words are held, must be
acknowledged. Every word of the REPORT must then arrive exactly once and a
REPORT of every ID afterwards must send nothing. The REPORT and the CLEAR
behind the accumulation are written with clk_core stopped 30 and 20 cycles
before the last results write of a reference run of the same occasion. The run
checks that the occasion keeps the reference length. REPORT offsets from -45 to
-8 cycles give the same result, and at -50 the REPORT runs ahead of the
accumulation and the length check fails.

``ring_recovery`` runs three occasions of one row each. The first, a row that
finds its first path, starts after a core reset with no current slot, for slot
100, and the slot starts begin at 200. The second is a miss row whose occasion slot (300) is recorded only after
the passes, and it must wait for that record and then write its miss. The
third is the same miss row for slot 100 with slot 98 recorded before START,
then slot 99 and slot 101. The first and third must end at the record past
their slot, set the late-start flag, be counted, and change no results entry,
and a REPORT waiting behind the third must then run. The run then measures the
delay from the rise of rst_ring_n to the first byte taken out of reset (8 ring
cycles) and releases a ring reset during back-to-back frames so that it ends
on each byte position 0 to 7 in turn. Every byte after the header of the other
node's frames is 8'h55 or 8'h95, a read or a write of this node when taken as
byte 0. The bench monitor now requires ring_out_valid to rise only on byte 0
of a frame after a ring reset, and the run requires the first whole frame to
be a write that is served and the following read to return the written value.
The ``ring_framing`` run name, which is not in the design's bench, runs the
ring resets alone from a given byte position.

Release 1.1's RTL is rtl/ with tests/cases/release-1.1-rtl.patch applied.
``make bench-released`` builds the bench on it (Verilator 5.046, at -O0) and
runs the three REPORT queue runs, the two new runs and ring_framing from
bytes 2 to 7. Run bench-20-released-1 gave:

::

   PASS  test=report_queue,reports=2 on release 1.1
   PASS  test=report_queue,reports=3 on release 1.1
   PASS  test=report_advance on release 1.1
   FAILS test=report_order, as it must on release 1.1:
         CLEAR while a REPORT waits behind a held report was acknowledged, expected refused
         no report word waits at rpt_ready after the CLEAR
         CLEAR behind a held report: REPORT 2 with REPORT_RANGE 3f00 was acknowledged, the words of TRP IDs 0 1 5 10 never came out
         CLEAR while a REPORT waits behind an accumulation was acknowledged, expected refused
         no report word waits at rpt_ready after the CLEAR
         CLEAR behind an accumulation: REPORT 1 with REPORT_RANGE 320b was acknowledged, the words of TRP IDs 11 50 never came out
         BENCH FAIL at 165027.0 ns (report_order): 6 misses against the CLEAR rule
   FAILS test=ring_recovery, as it must on release 1.1:
         START with no current slot, slots from 200: the occasion still waits for slot 100, STATUS 00000001
         miss row, slot 300 recorded after the passes: the occasion ended ahead of the record of its slot, STATUS 00000100
         miss row, slots 98 and 99: the occasion ended ahead of the record of its slot, STATUS 00000200
         BENCH FAIL at 153959.0 ns (ring_recovery): ring_out_valid rose on byte 1 of a frame after a ring reset
   FAILS test=ring_framing,from_byte=2, as it must on release 1.1:
         BENCH FAIL at 1099.0 ns (ring_framing): ring_out_valid rose on byte 2 of a frame after a ring reset
   ...
   FAILS test=ring_framing,from_byte=7, as it must on release 1.1:
         BENCH FAIL at 1124.0 ns (ring_framing): ring_out_valid rose on byte 7 of a frame after a ring reset
   BENCH RELEASED PASS: the fixed faults fail on release 1.1 and the REPORT queue runs pass

On release 1.1 both CLEARs are acknowledged, and the REPORT behind each of them
sends no word (TRP IDs 0, 1, 5 and 10 lost behind the held report, 11 and 50
behind the accumulation). The occasion for slot 100 with slots from 200 still
waits for its N_TA after the passes, and the run ends it with a core reset so
that the ring resets still run. The miss row does not wait for its N_TA at
all, so it writes a miss although slot 100 is never recorded. A ring reset that
ends on byte 1 to 7 makes ring_out_valid rise on that byte. The ring resets
that end on byte 0 pass on release 1.1 as well. The target fails when a run
that must fail passes, which was seen by running it on unpatched rtl/.

=========================================  ========================  ==========================
Case                                       Release 1.1               Release 2.0
=========================================  ========================  ==========================
REPORT queue runs (three)                  PASS                      PASS
ring reset behind a waiting REPORT         PASS                      PASS
CLEAR behind a held report                 FAIL, IDs 0 1 5 10 lost   PASS, CLEAR refused
CLEAR behind an accumulation               FAIL, IDs 11 50 lost      PASS, CLEAR refused
no current slot, slots from 200            FAIL, still busy          PASS, dropped, late flag
miss row, slot recorded after the passes   FAIL, ends at once        PASS, waits, writes miss
miss row, slots 98, 99 and 101             FAIL, miss written        PASS, dropped, late flag
ring reset ending on byte 0                PASS                      PASS
ring reset ending on byte 1 to 7           FAIL, valid mid-frame     PASS, next frame served
=========================================  ========================  ==========================

The ring resets during continuous frames showed that the bench monitor
required ring_out_valid at 0 from 15 ns after rst_ring_n fell, while the RTL
clears it at the fourth rising clk_ring edge (17.5 ns), after the two
synchronizer flops and the reset hold register. The earlier runs never had a
valid byte in flight at that instant. The monitor now checks from the fourth
edge on.

On release 2.0's RTL the signoff command with ``--only
lock,design,bench,coverage,mutants`` (run bench-20-1, held to four cores)
passed all twelve runs. Coverage reached 98.96% of lines and 98.13% of
branches. The only new RTL branch that an earlier draft of the run left
uncovered, a miss row leaving the N_TA wait, is reached by the second occasion
of ring_recovery. The mutation check caught 28 of 30 and 17 of 20, and its
survivors are those of runs/mutants-3-survivors.rst under new numbers
(results-bank bit 60, the negative Rx-Tx clamp, core_rst_pin in core_hold,
fetch in the first-path unit and fp_ready). The figure rtl_simulation_s was
35.9 s in bench-20-1 and 37.6 s in an earlier run with the same RTL, while the
machine had a load average of 11 to 14. Verilator gave the two new runs 4.0 s
to 4.5 s of wall time in those runs, and the ten earlier runs 31.9 s to 35.2 s,
against the release's 30.3 s.

Not checked: gate-level simulation of the new runs, and the four-state run.
The offsets of the CLEAR behind an accumulation follow the reference run of the
same occasion, so a change of the accumulation's length moves them with it,
but a change that shortens the accumulation below about 40 cycles would make
the length check fail. The simulation time is close to its 40 s bar on a loaded
machine.
