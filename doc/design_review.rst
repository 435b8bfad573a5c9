Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second
set of cases came from a later reading of the plan and the requirements. Each
row gives the failing case, its severity, the fix, and the bench run, script or
sign-off check that covers it. Bench runs are the ``+test=`` runs of the
top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - After an odd number of STARTs a reset of one domain alone clears one
       side's toggle copy, and the other side's toggle then looks like a new
       START. A short core reset can fall between two ring edges unseen.
     - Four-phase reset handshake: the domain in reset holds its in-reset flag
       until the other side answers, the other side clears its toggles and
       copies while it sees the flag, and the reset ends only after the answer
       has fallen. The core sends status in its first cycle out of reset and
       the ring reads it as busy until then.
     - reset_core, reset_ring and collisions runs (START in the window before
       the status arrives)
   * - R2
     - high
     - A full TA queue stalls the timing-event port, the slot event that would
       drain it never enters, and the port deadlocks.
     - tev_ready falls only in reset. A command that finds the queue full is
       dropped and sets the sticky TA overflow flag. A command is due when its
       slot is at or before the current slot, modulo SLOT_COUNT.
     - ta_queue run
   * - R3
     - high
     - The PE's gate closes while the last REs are still in the pipeline, so
       the last pass of a profile is never copied or unloaded.
     - A last-RE flag travels with the data and triggers the shadow copy. The
       arithmetic gate is the OR of the stage valid bits up to the copy. The
       sequencer drains the last pass before the first path.
     - workload, one_trp and sparse_rows runs (the first path depends on all
       64 lags through the peak and the mean)
   * - R4
     - high
     - A report word is repeated or lost when the sink drops rpt_ready in the
       cycle the word is offered.
     - rpt_ready drives the load enable of the report output registers. The
       slave ports use two-entry skid buffers whose ready is a register.
     - backpressure run
   * - R5
     - high
     - Reducing M7 capacity in global routing reserves no track, and the
       abstract blocks all of M7, so the modem's RF buses cannot cross.
     - M7 routing blockages as evenly spread vertical bands over a third of the
       core width, no M7 wire, strap or via in them, and an abstract written
       without M7 bloat.
     - CI floorplan check; own check m7-bands on the routed database and its
       abstract (run own-1: no M7 shape in a band, none in the abstract)
   * - R6
     - high
     - Gated registers get no clock edge during reset, so their state stays
       unknown and re_tready can rise in reset.
     - Every gate enable is ORed with its domain's synchronized reset, and
       registers that drive gate enables are on ungated clocks.
     - four-state Icarus run (scripts/fourstate.sh), reset_core and reset_ring
       runs
   * - R7
     - medium
     - With 3 or 5 columns the last pass computes lags of 64 and above, which
       wrap into the next TRP's profile entries.
     - The column-valid bit travels with each shadow, and the power unit drops
       lags of 64 and above.
     - workload run at the chosen LAG_COLS and an assertion in the power unit
       that no profile-bank write has a lag of 64 or more
   * - R8
     - medium
     - Shift mode timed only the chains, and scan_out had no budget in func.
     - Every port has a shift budget of 3.0 ns. scan_out is ANDed with scan_en.
     - signoff sdc and constrained checks in both modes (``--early`` in CI)
   * - R9
     - medium
     - The south band cannot hold eight banks with default halos, channels and
       the ingest, and soft blockages keep the feeders out of their channels.
     - Neighbouring pairs abut on their pinless edges, each face-to-face
       channel is about 8 um with the feeder in a placement region, the ingest
       sits above pair 0, and soft blockages are used only around the north
       and east macros.
     - CI floorplan check and the committed placement picture
   * - R10
     - low
     - The idle list left out the port and enable registers, and a PE enable
       register behind its own gate could never reopen it.
     - Enable, valid-skew and port registers are on ungated clocks.
     - idle and one_trp runs (the second occasion of one_trp re-enables all
       rows); own check power-ratios on the routed netlist (run own-2: one TRP
       43.83%, idle 13.67%, after the clock-gating change of 43e59fc; run
       own-1 had read idle 18.40%)
   * - R11
     - medium
     - The profile figure leaves out the 4,096-beat ingest.
     - Not changed. The bound applies to profile formation, and the ingest
       cannot overlap it because the banks hold one profile. The bench reports
       all four figures and the specification states the sustained rate.
     - workload run (FIGURE profile_cycles, profile_passes, ingest_cycles,
       occasion_cycles)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - With comb 6 or 12, the plan's write address (m div 4) K + r runs past
       word 511 for the last subcarriers and overwrites the first words of the
       bank pair.
     - Subcarriers after the last full group of 4K are stored in subcarrier
       order in the remaining words, gathered in a tail buffer and written
       whole after the row's last symbol.
     - sparse_rows run (comb 6 and 12 with offsets), workload rows 2 and 3,
       and the reference model's own layout test
   * - S2
     - high
     - An idle row's closed PE gates also stop the twiddles that pass through
       it to later rows, and the shadows of the last pass that must still
       shift out.
     - Separate gates in each PE: twiddle forwarding on the column-valid bit,
       shadows on copy or shift, arithmetic on the stage valid bits.
     - sparse_rows run (rows 0 and 2 enabled)
   * - S3
     - high
     - Results accumulate onto the SRAM's power-up contents, and nothing says
       when an entry starts afresh.
     - One valid flop per TRP ID, cleared by a core reset and CLEAR. The first
       result for an invalid entry writes both words. A report leaves the
       entries unchanged.
     - results run, and gate-level runs that start from random memory
       contents
   * - S4
     - medium
     - An occasion started after its slot has begun finds no N_TA latched for
       that slot.
     - The transmit timeline keeps the last four slot records. START takes the
       N_TA of its slot from them, waits for a slot still ahead, and refuses an
       older slot with the late-start flag.
     - ta_queue run
   * - S5
     - high
     - After a core reset in mid-ingest the FFT still offers the aborted
       profile's beats, which the next occasion takes as its own.
     - re_tuser carries an occasion tag and a first-beat flag. The ingest
       discards beats until the first beat of the configured occasion.
     - reset_core run, with a source that keeps offering the aborted beats
   * - S6
     - high
     - A core reset of three ring cycles can end before the ring has cleared
       its START toggle, and the core then starts an occasion by itself.
     - The four-phase reset handshake of R1 replaces a minimum reset length,
       so no reset length or clock phase leaves a toggle unsettled.
     - reset_core run with one-cycle core resets at several ring phases

Clock gating review
-------------------

The seven register groups of the specification's Clock gating section were
read against the specification once they had been put behind gates of their
own. Each gate opens on the group's load enable ORed with the group's reset,
or on the load enable alone where the group has no reset value. The cases
below are those in which a wrong enable, a missing reset input or a gate open
one cycle too long or too late would change a port. No case shows a defect in
the gated RTL. The bad inputs were temporary copies of the RTL run through the
bench, and each row names the runs that failed on them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - A core reset, in functional or test mode, after a completed occasion
       leaves the occasion count, the PERF registers or the core's copy of
       the configuration at their old values, because the gate is not opened
       by the reset, or it stays open one cycle after the reset and counts a
       phantom occasion or copies the ring's configuration again.
     - None needed. u_perf_gate and the configuration gate of u_cdc take the
       core reset as their reset input, and the reset branch of both
       register groups has priority over the load.
     - reset_core run: after a core reset that cuts a held report and after
       a core reset in test mode, STATUS counts no occasion and the PERF
       registers read 0. Fails with u_perf_gate's reset input tied to 0 or
       held one cycle past the reset. Since release 2.1 the timeline takes
       SLOT_COUNT from its own transfer, so no run observes the
       configuration copy between a core reset and the next START, which
       reloads it before any unit reads it: the bench passes with the
       configuration gate's reset input tied to 0.
   * - G2
     - medium
     - A core reset while rpt_ready holds a report word, with the next word
       staged behind it. The core reset clears rpt_valid and stage_valid, and
       rpt_ready then rises. A report gate enabled on rpt_load alone, or
       opened by the reset, loads the staged word into rpt_data in reset, so
       the group is clocked outside its load.
     - None needed. The gate opens on rpt_load and stage_valid with its reset
       input tied to 0, and stage_valid is cleared at the edge where the reset
       starts, so the gate stays shut for the whole reset.
     - reset_core run: rpt_data keeps the held word through the reset and
       after it. Fails with the gate enabled on rpt_load alone or opened by
       the reset. Every other run passes on both.
   * - G3
     - high
     - rpt_ready is low in the cycle a word is loaded, or falls while a word
       is offered. A report gate that ignores rpt_ready overwrites the
       offered word.
     - None needed. The enable is rpt_load (rpt_valid low or rpt_ready high)
       and stage_valid, as the load was before.
     - backpressure run (rpt_ready at random, 50 %) and collisions run (a
       report held by rpt_ready across a CLEAR): the report monitor fails a
       word changed or withdrawn while rpt_ready is 0 and compares every word
       with the model. Fails with the gate enabled on stage_valid alone.
   * - G4
     - high
     - The RE skid pushes while its entries are being popped, or while one
       entry is full, so both entries are in use. A dropped push, a push into
       one entry only, or a write one cycle late into the other entry
       corrupts REs.
     - None needed. The gate opens on push, and write_index is sampled at the
       same edge as the data. The timing-event skid has out_ready tied to 1,
       so it never pushes and its gate never opens.
     - results, ta_queue and backpressure runs, which fail on each of the
       three faults, and one_trp, workload and reset_core runs, which fail on
       some. The RE stream stalls at the first beat of every profile, at the
       tail writes of combs 6 and 12 and on stream gaps, and the tuned
       occasions move a lag power by a whole step for one wrong RE.
   * - G5
     - high
     - A ring reset, functional or in test mode, in mid-occasion or with a
       write frame on the ring, or a register write in the frames around the
       reset. A ring gate not opened by the reset keeps the registers, and
       one held open a cycle past the reset writes the address and data of
       the last frame again.
     - None needed. u_cfg_gate of u_ring takes the ring reset as its reset
       input, and frames received in reset act on nothing. A gate opening one
       cycle late on a write would go unseen, because the address and data
       registers hold until byte 2 of the next frame.
     - reset_ring run (defaults after resets in mid-ingest, of one cycle
       with REPORT_RANGE written just before, and in test mode) and
       reset_core run (writes sent while the ring reset is held by a core
       reset act on nothing). Fails with the gate's reset input tied to 0 or
       held one cycle past the reset.
   * - G6
     - medium
     - START arrives as a configuration write lands, or right after the last
       occasion ended, and the core's configuration copy misses the load or
       takes a partly written configuration.
     - None needed. A write needs a whole frame and is refused once START is
       pending, so ring_cfg holds from at least one frame before the START
       toggle until STATUS shows the START taken, and the gate opens on
       start_event exactly as the load did.
     - collisions run (writes and a second START refused while START is
       pending or the core is busy) and every case with several occasions of
       different configuration (one_trp, results, ta_queue). A copy one cycle
       late passes every run. The sequencer first reads the copy in REQUEST,
       two cycles after start_event, and only the transmit timeline's slot
       arithmetic reads it in the cycle between.
   * - G7
     - medium
     - An occasion completes in the cycle a new START or a CLEAR arrives, or
       it completes at once (no row enabled) or is refused as late. The
       occasion count and the PERF registers miss an update or take one for
       a refused occasion.
     - None needed. complete is raised only in the REQUEST and RESULT states,
       where the sequencer takes no START, and the ring refuses START while
       the core is busy. CLEAR clears only the sticky flags and the results
       entries. A late occasion does not raise complete.
     - collisions run (START, CLEAR and REPORT released together on an empty
       occasion), reset_core and reset_ring runs (empty occasions counted,
       PERF profile and ingest cycles 0) and ta_queue run (late occasions
       leave STATUS and PERF unchanged). A load one cycle late adds one cycle
       to PERF_OCCASION, which the bench's bounds do not resolve.
   * - G8
     - medium
     - After either reset the core must send its status in the first cycle,
       although status_held has no reset and its gate is not opened by the
       reset.
     - None needed. status_owed is set in reset, so status_send is 1 in the
       first cycle after the reset and the gate opens. During a core reset
       status_send is 1 while the ring's in-reset flag is not seen, so
       status_held is loaded then as before.
     - reset_core and reset_ring runs (STATUS read after every reset, the
       ring reads the core as busy until the status has arrived, a START in
       the first frame after either reset). A gate one cycle late passes
       every run, because the ring takes status_held through a two-flop
       synchronizer of the request, several core cycles after the late load.
   * - G9
     - high
     - In shift, a gated flop that gets no clock edge breaks its chain.
       While the resets are inactive only scan_en can open the three gates
       without a reset input.
     - None needed. Every gate takes scan_en as its test enable. In test mode
       the reset pins reach the gates' reset inputs directly.
     - own check scan-shift (resets inactive, scan_en and test_mode at 1).
       Not yet run on a netlist with these gates, because the routed database
       predates them. Test-mode resets: reset_core and reset_ring runs, and
       G1.

Release 1.0 reading
-------------------

The release RTL was read against the interface chapter after release 1.0. The
case below is a defect of releases 1.0 and 1.0.1. Release 1.1 fixes it by a
change that is made as an ECO on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - high
     - With valid entries at TRP IDs 0, 1, 5 and 10 and rpt_ready held at 0,
       a REPORT of IDs 0 to 1 offers its first word. A REPORT of ID 5 is then
       acknowledged and stops being pending, and a REPORT of ID 10 is
       acknowledged as well. The result unit keeps one request flag and
       overwrites its range at every REPORT, so ID 5 is never sent. Two
       REPORTs issued while the result unit waits for an occasion's N_TA lose
       the first the same way.
     - The REPORT echo to the ring is held while the result unit holds a
       REPORT it has not started, so the REPORT stays pending and the ring
       refuses the next REPORT and REPORT_RANGE write until then. No new flop,
       one multiplexer (specification, Report queue).
     - report_queue runs with two and with three REPORTs while a report
       waits at rpt_ready, and report_advance run with two REPORTs during an
       N_TA wait, in the ECO bench. All three fail on the release RTL (run
       eco-rtl-1) and pass on the patched RTL. The model's REPORT queue tests.
       Release 1.1's ECO netlist (eco-layout-1) was proved equivalent to the
       resynthesized patched RTL and compared with the patched RTL in
       eco-signoff-2. The three runs pass on that routed netlist and fail on
       release 1.0.1's, losing the same IDs as on the RTL (eco-gate-1 and
       eco-gate-released-1). From release 2.0 the three runs are part of the
       report_order run of the release bench, and the change is in rtl/.

Release 1.1 reading
-------------------

Release 1.1's RTL was read against the interface chapter after release 1.1.
The three cases below are defects of releases 1.0 to 1.1. Release 2.0 fixes
them in rtl/ and is laid out again. Each case fails on release 1.1's RTL in
``make bench-released`` (run bench-20-released-1) and passes on release 2.0's
(bench-20-1).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A2
     - high
     - Entry 5 is valid. With rpt_ready at 0 a REPORT of IDs 0 to 63 stalls,
       and a REPORT of ID 5 is acknowledged and waits. A CLEAR is then
       acknowledged, since a pending REPORT does not block it. When the first
       report ends, the result unit clears every entry in the same cycle in
       which it starts the waiting REPORT, whose lookup finds ID 5 invalid
       and sends nothing. A REPORT waiting behind an accumulation or an N_TA
       wait is lost the same way.
     - The ring refuses CLEAR while a REPORT is pending, so a CLEAR is
       acknowledged only after the waiting REPORT has started and then waits
       for it to end (interface, Requests that meet).
     - report_order run, CLEAR behind a held report and behind an
       accumulation. On release 1.1 the CLEAR is acknowledged and TRP IDs 0,
       1, 5 and 10, and 11 and 50, are lost.
   * - A3
     - high
     - Frames come back to back with ring_in_valid held at 1 and the ring
       reset ends on byte k (1 to 7) of a frame. The ring node's byte
       position restarts at 0 in reset, so byte k is taken as byte 0 and every
       later frame is decoded k bytes off. A data byte of 8'h55 or 8'h95 is
       taken as an access to this node, the first whole frame's access is not
       served, and ring_out_valid rises inside a frame, which misframes every
       node downstream.
     - The byte position counts every valid byte, also in ring reset, and
       only a gap clears it. The rest of a frame under way as the reset ends
       leaves as a gap (specification, Clocks and resets).
     - ring_recovery run, ring reset ending on each byte position with
       frames back to back, then a write and read of this node and frames to
       another node. On release 1.1 ring_out_valid rises on byte k.
   * - A4
     - medium
     - After a core reset, OCC_SLOT is 100 and START comes before any slot
       start, so the occasion counts as ahead and is accepted. Slot starts
       then begin at 200, or skip slot 100. Only a record of slot 100
       releases the N_TA, so the engine stays busy for 10,140 slots: START is
       refused, a waiting REPORT stays pending and CLEAR never acts.
     - The wait ends at the first record past the occasion slot. The
       occasion's results are dropped, the late-start flag is set and the
       occasion completes (interface, Timing events). Miss rows wait for the
       N_TA too, so that a dropped occasion writes no miss.
     - ring_recovery run, no current slot with slots from 200, a miss row
       recorded after its passes, and slots 98, 99 and 101. On release 1.1
       the engine keeps waiting for slot 100 and writes the unrecorded miss.

Release 2.0 reading
-------------------

Release 2.0's RTL was read against the requirements and the interface
chapter, and its floorplan against the requirements, after release 2.0. The
three cases below are defects of releases 1.0 to 2.0. Release 2.1 fixes them
in rtl/ and the floorplan and is laid out again. B1 and B2 fail on release
2.0's RTL in ``make bench-released-2.0`` and pass on release 2.1's.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - Occasion A of one comb-2 row, with occasion B's beats right behind its
       1,024 beats and re_tvalid held at 1. The skid's ready followed the
       ingest's open_gate, which fell only after the ingest had taken the last
       beat from the pin register, so re_tready stayed 1 for two cycles after
       A's last beat and B's beats 0 and 1 waited in the skid. A core reset
       before B's START emptied the skid, and B then discarded its other
       1,022 beats as beats before profile 0 and stayed busy.
     - The ingest counts each profile's beats at the skid's pin register
       from its first beat, and the skid's ready falls in the cycle after
       the last one has crossed the port, between profiles too (interface,
       RE stream).
     - The stream_close part at the end of the sparse_rows run, and the
       stream_close run at LAG_COLS 3 and 5 (make bench-stream-close), with
       a monitor of every port transfer. On release 2.0 a beat crosses in
       cycle n + 1.
   * - B2
     - medium
     - SLOT_COUNT 40 written, no START since power-up, slot start 38, an
       absolute TA command for slot 2 and an occasion at slot 1. The timeline
       took SLOT_COUNT from the START copy of the configuration, which a core
       reset set to 10240, so the command was applied in slot 38 and the
       occasion's Rx-Tx was 19,744 Tc/16 too large, with no flag.
     - SLOT_COUNT crosses to the core by its own handshake on every change
       and after each reset, and the core leaves reset only once it has
       arrived (interface, Timing events).
     - The slot_count part at the end of the ta_queue run, after a reset of
       both domains in place of power-up, a core reset with the events sent
       64 cycles after it and from its first cycle, and an empty START; the
       slot_count runs of make bench-released-2.0, the one after power-up
       among them; and the SLOT_COUNT checks of the reset_core and
       reset_ring runs. On release 2.0 the report is 16 x 1,234 Tc/16 off.
   * - B3
     - medium
     - The three M7 bands were each a ninth of the core width rounded down
       to the M7 pitch and held 1,074 tracks, 13 fewer than a third of the
       die's 3,260 M7 track positions. The floorplan check compared the band
       width with a third of the core width within 2% either side.
     - Each band is 363 M7 pitches wide, so the bands hold 1,089 tracks. The
       floorplan check and the M7 band check count the tracks held and fail
       on any shortfall.
     - check-floorplan and its fault check-floorplan-fault in CI, and the
       own check m7-bands with m7-bands-fault, whose band one track short
       of the third fails.
