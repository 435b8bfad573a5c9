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
       rows); own check power-ratios on the routed netlist (run own-1: one TRP
       47.27%, idle 18.40%, which misses the 15% bar and stands open)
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
