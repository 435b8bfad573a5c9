souris_mrtt specification
=========================

souris_mrtt measures the receive-minus-transmit time difference (Rx-Tx) of
the UE for up to four TRPs of an NR positioning occasion. It takes PRS
resource elements from the FFT, correlates them against a zoomed set of 64
delay lags, finds the first path of each TRP, corrects it by the uplink
timing advance in force at the occasion and accumulates the result per TRP ID.
The block is one flat ASAP7 macro with ten SRAM macros, clocked at
1.0625 GHz, and is configured over the modem's 8-bit register ring at 200 MHz.

The pins, word formats and registers are given in the interface chapter. This
chapter gives the units, the arithmetic and the physical plan.

Occasion flow
-------------

An occasion runs in profiles. A profile is one antenna and one PRS repetition
of one full comb set of symbols for every enabled TRP row. The ring's START
command copies the configuration, apart from SLOT_COUNT, into the core, and
the sequencer then runs:

1. Ingest. The profile's REs are descrambled, rounded to 8-bit I/Q and written
   into the RE banks of their rows.
2. Correlation. PASSES = ceil(64 / LAG_COLS) passes run back to back. In each
   pass every enabled row streams its 2,048 REs in subcarrier order and every
   PE accumulates one lag.
3. Power. Each pass's accumulators are copied to shadow registers and shifted
   to the power unit during the next pass, which adds I\ :sup:`2` + Q\ :sup:`2`
   into the profile bank. After the last pass the sequencer drains the shadows.
4. Steps 1 to 3 repeat for every profile of the occasion.
5. First path. For each enabled row the first-path unit reads the 64 lag
   powers and finds the interpolated first path.
6. Result. The result unit forms the corrected Rx-Tx value and accumulates it
   into the results entry of the row's TRP ID.

Reports leave on the report stream when the ring issues REPORT.

Units
-----

=================  =========  ====================================================
Unit               Clock      Function
=================  =========  ====================================================
ring node          clk_ring   forwards frames, decodes accesses, holds the registers and the status mirror
ring CDC           both       reset handshake, command toggles, configuration copy, SLOT_COUNT transfer, status transfer
sequencer          clk_core   occasion state machine, profile and pass counters, row and column enables, performance counters
ingest             clk_core   stream slave, profile beat count, Gold sequence, descrambling, rounding, destaggered write addressing, tail buffer
RE banks           clk_core   eight fakeram_256x64 behind one wrapper each, banks 2t and 2t+1 for row t
row feeders        clk_core   one per row, one bank read per cycle, REs in subcarrier order
lag NCOs           clk_core   one per lag column, phase accumulator and quarter-wave table
correlator array   clk_core   TRP_ROWS x LAG_COLS output-stationary PEs
power unit         clk_core   shadow unload, I\ :sup:`2` + Q\ :sup:`2`, profile bank read-modify-write
first-path unit    clk_core   peak, noise floor, threshold, earliest lag, 1/16-lag interpolation
transmit timeline  clk_core   timing-event slave, TA queue, slot records, occasion N_TA
result unit        clk_core   Rx-Tx correction, results bank, report master
=================  =========  ====================================================

LAG_COLS is a parameter of the package (3 to 5). It sets the lag columns, the
NCOs and so the PE count. It is 3. The first synthesis gave 75,860 cells with
four columns and 66,417 with three (OpenROAD-flow-scripts, ASAP7, the settings
of the flow), and three columns come nearest the planned 50,000 cells. The
frozen RTL with its clock gates synthesizes to 65,169 cells, and routed
(run final-3), the design holds 67,267 standard cells besides the tap cells
and the fill.

Ingest
------

Stream port
~~~~~~~~~~~

The RE stream enters through a skid buffer: a pin register loaded in every
cycle, two entries behind it and a registered ready. The pin register feeds
the ingest directly while the entries are empty. Because a beat may already
be in the pin register and another one may cross the port in the cycle in
which ready falls, ready stays 1 only while both would fit into the entries
without a further pop. It falls at the edge at which a core reset starts, so no
beat is taken in reset. The timing-event port uses the same skid buffer, with
its output always taken.

The ingest counts each profile's beats as they reach the pin register. At the
start of a profile it loads the beat count from the comb sizes of the enabled
rows, 1,024 beats a row for combs 2 and 4, 1,026 for comb 6 and 1,028 for
comb 12. It counts from the profile's first beat (re_tuser[4] = 1 with the
occasion tag), so the beats that it discards are not counted. Once the count
has reached 0, ready stays 0 until the next profile's count is loaded, so no
beat crosses the port after a profile's last beat. While one beat is left,
ready is 1 for single cycles only, because a beat that crosses the port is
seen in the pin register only a cycle later. The count and its flag run on the
free-running clock and are reset to 0 by a core reset, which keeps the port
closed until the next START.

Gold sequence
~~~~~~~~~~~~~

Each symbol is descrambled with the PRS sequence of TS 38.211 clause 7.4.1.7.2,
built on the pseudo-random sequence of clause 5.2.1. For row t and symbol i the
OFDM symbol number is l = first symbol + i, and

    c_init = (2^22 floor(n_ID / 1024) + 2^10 (14 n_sf + l + 1)(2 (n_ID mod 1024) + 1) + (n_ID mod 1024)) mod 2^31

where n_ID is the row's PRS sequence ID and n_sf the slot in frame from
OCC_SLOT. The sequence is c(n) = x1(n + 1600) XOR x2(n + 1600) with
x1(n + 31) = x1(n + 3) XOR x1(n), x1 starting at 1, 0, 0, ... and
x2(n + 31) = x2(n + 3) XOR x2(n + 2) XOR x2(n + 1) XOR x2(n), x2 starting at
the bits of c_init. The ingest starts both registers 1,600 steps on, by a
fixed state for x1 and a fixed GF(2) matrix for x2, so a symbol needs no
warm-up. RE m of a symbol uses c(2m) and c(2m + 1), with m counted from the
first RE of the symbol in the stream.

Descrambling and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~

With a = 1 - 2 c(2m) and b = 1 - 2 c(2m + 1), and I and Q the 16-bit signed
input, the product with the conjugate sequence is taken without the
1/sqrt(2) factor:

    y_I = a I + b Q,    y_Q = a Q - b I      (18-bit signed)

Each part is rounded by the RE shift s of OCC_CTRL, half up, and saturated:

    v = (y + 2^(s-1)) >> s  for s > 0,  v = y  for s = 0   (arithmetic shift)
    out = min(max(v, -128), 127)

A stored RE is 16 bits, I in [7:0] and Q in [15:8].

Comb and residues
~~~~~~~~~~~~~~~~~

Row t has comb size K (2, 4, 6 or 12) and sends K symbols. Symbol i covers the
subcarriers n = m K + r\ :sub:`i` below 2048, with
r\ :sub:`i` = (comb offset + k'(i)) mod K and k' from TS 38.211 table
7.4.1.7.3-1 for K symbols:

=====  =====================================
K      k'(0) ... k'(K-1)
=====  =====================================
2      0 1
4      0 2 1 3
6      0 3 1 4 2 5
12     0 6 3 9 1 7 4 10 2 8 5 11
=====  =====================================

Symbol i holds M\ :sub:`i` = ceil((2048 - r\ :sub:`i`) / K) REs, so every row
holds exactly 2,048 REs.

Destaggered bank layout
~~~~~~~~~~~~~~~~~~~~~~~

Row t owns banks 2t and 2t + 1, 512 words of four REs. Word w is in bank
2t + w[8] at address w[7:0]. Lane j of a word is bits [16j + 15:16j].

The subcarriers fall into full groups of 4K and a tail. With
F = floor(2048 / 4K) full groups, the tail begins at subcarrier
n\ :sub:`T` = 4 F K.

=====  ======  ==========  ===========
K      F       n_T         tail words
=====  ======  ==========  ===========
2      256     2048        none
4      128     2048        none
6      85      2040        510 to 511
12     42      2016        504 to 511
=====  ======  ==========  ===========

Subcarrier n = m K + r below n\ :sub:`T` is stored at word
(m div 4) K + r, lane m mod 4, so one word holds four consecutive REs of one
symbol and is written whole. Subcarrier n at or above n\ :sub:`T` is stored in
subcarrier order, at word n\ :sub:`T` / 4 + (n - n\ :sub:`T`) div 4, lane
n mod 4. A tail word holds REs of up to four symbols, so the ingest collects the
tail REs of a row in a 32-RE tail buffer and writes the tail words after the
row's last symbol, stalling the stream for up to eight cycles. The layout fills
exactly words 0 to 511 for every comb size.

The write bus (eight write strobes, the word address and the 64-bit word) runs
east along the whole bank row, so the top registers it once at mid-span, behind
a clock gate that opens only for a write. A write therefore reaches its bank one
cycle after the ingest presents it. The ingest raises its done strobe one cycle
after its last write, and the sequencer starts the first pass one cycle after
that, so the last write lands at least one cycle before the first read.

Feeders and NCOs
----------------

Feeder t reads one word per cycle and presents RE n of its row in subcarrier
order, picking lane (m mod 4) of word (m div 4) K + r for n below
n\ :sub:`T` and the tail layout above. Every row therefore sees subcarrier k
in its k-th cycle, and one twiddle sequence serves all rows.

In pass p, column c computes lag L = p LAG_COLS + c. Its NCO keeps a 16-bit
phase that starts at 0 for subcarrier 0 and grows by the increment

    inc(L) = (lag phase base + L x lag phase step) mod 2^16

per subcarrier, so subcarrier k has phase (k inc(L)) mod 2^16. The top eight
phase bits p index the twiddle::

    T[i] = round(31 sin(2 pi i / 256)),  i = 0 ... 64
    S(p) = T[p mod 64] for quadrant 0,  T[64 - p mod 64] for 1,
           -T[p mod 64] for 2,  -T[64 - p mod 64] for 3   (quadrant = p div 64)
    C(p) = S((p + 64) mod 256)
    w = (w_I, w_Q) = (C(p), S(p))   (6-bit signed, -31 to 31)

The table is generated by scripts/twiddle_table.py.

Correlator array
----------------

PE(t, c) sees RE k of row t and the twiddle of RE k of column c in cycle
k + t + c after the pass starts. Samples enter each row at column 0 and move
one column a cycle, and twiddles enter each column at row 0 and move one row a
cycle. On the die, row t is a vertical strip above its bank pair, so samples
move north and twiddles east.

The array follows the output-stationary dataflow described in the article
"Heterogeneous systolic array design: a hardware acceleration scheme that
efficiently supports depthwise separable convolution" (section 2.1): partial
sums stay in the PEs while the two operand streams move across them. The same
article (section 2.3) shows why PEs sit idle when one dimension of the work is
small. Here that dimension is the number of TRPs, so with fewer than four TRPs
whole rows idle, and each row is clock-gated and isolated as a unit.

Each PE is pipelined as:

1. operand registers, loaded with the isolated sample and twiddle (0 when the
   PE's valid bit is 0),
2. four 14-bit products x_I w_I, x_Q w_Q, x_I w_Q and x_Q w_I,
3. the complex sum s_I = x_I w_I - x_Q w_Q and s_Q = x_I w_Q + x_Q w_I,
   15 bits each,
4. the 28-bit accumulators: acc = s for the first RE of a pass, acc + s
   otherwise,
5. the shadow registers, loaded from the accumulators one cycle after the
   last RE has been accumulated.

The sums are exact. A product is at most 128 x 31 in magnitude, a complex sum
at most 7,936, and 2,048 of those fit in 24 bits plus sign, so the 28-bit
accumulators never overflow.

A row-valid bit and the first- and last-RE flags travel with the samples, and a
column-valid bit travels with the twiddles, in registers on free-running
clocks. They are decided in the sequencer one cycle before the first RE of a
row and reach every PE skewed exactly as its data. No enable net fans out from
the sequencer to all PEs in one cycle.

Each PE has three clock gates:

- the arithmetic gate (operand, product, sum and accumulator registers),
  enabled by the OR of the stage valid bits up to the shadow copy, so the gate
  stays open until the last RE is accumulated and copied,
- the twiddle-forwarding gate, enabled by the column-valid bit alone, so
  twiddles reach later rows through rows that are idle,
- the shadow gate, enabled for a copy or a shift.

The sample-forwarding registers of a row are gated by the row-valid bit.
Every gate enable is ORed with the core's synchronized reset, and each gate's
test enable is scan_en.

Each row's shadows form an unload chain toward the north edge. A shadow
carries its 56 accumulator bits and the column-valid bit of its pass.

Power unit
----------

During pass p + 1 the power unit unloads the shadows of pass p, row by row
in ascending order, column LAG_COLS - 1 first. For each shadow with its valid
bit set and lag L = p LAG_COLS + c below 64:

    I_s = sat16(acc_I >> power shift),  Q_s = sat16(acc_Q >> power shift)
    q = I_s^2 + Q_s^2            (at most 2^31, 32 bits unsigned)

where the shift is arithmetic and sat16 clamps to -32768 and 32767. The unit
reads the profile bank at address t x 64 + L, and writes q for the first
profile of an occasion, or min(old + q, 2^32 - 1) for later ones. Shadows of a
disabled row or column, and lags of 64 or more (the last pass with 3 or
5 columns), are dropped. An assertion in the power unit checks that
no write has a lag of 64 or more.

First-path unit
---------------

After the drain of the last profile, each enabled row t in ascending order is
read out, P[L] for L = 0 to 63:

    peak = max P[L],  mean = (sum of P[L]) >> 6
    thr = max((peak >> 4) x peak factor, (mean x noise factor) >> 2)   (40 bits)

The first path lag L0 is the smallest L with P[L] > thr. If there is none, the
row is a miss. Otherwise the first path in 1/16 lag is

    fp = 0                                        for L0 = 0
    fp = 16 (L0 - 1) + floor(16 (thr - P[L0 - 1]) / (P[L0] - P[L0 - 1]))   otherwise

The quotient lies between 0 and 15, and the unit forms it by four steps of
restoring division.

Rx-Tx arithmetic
----------------

All times are in Tc/16, where Tc = 1 / (480 kHz x 4096). For a row that is
not a miss,

    delay = (fp x lag scale + 8) >> 4
    rxtx = sat24(receive offset + delay + 16 (N_TA + N_TA,offset))

where lag scale is LAG_SCALE (Tc/16 per lag), the receive offset is RX_OFFSET
(signed), N_TA is the occasion's timing advance from the transmit timeline and
N_TA,offset is TA_OFFSET. sat24 clamps to -2^23 and 2^23 - 1. Adding the
timing advance subtracts the uplink transmit time, which leads the downlink
frame by (N_TA + N_TA,offset) Tc.

Results
-------

The results bank holds two words per TRP ID, at addresses 2 ID and 2 ID + 1.

=======  ===============================================================
Word     Fields
=======  ===============================================================
0        [55:40] count, [39:0] sum
1        [55:48] misses, [47:24] minimum, [23:0] maximum
=======  ===============================================================

One valid flop per TRP ID, cleared by a core reset and by CLEAR, tells
whether the entry holds data, because the SRAM is not cleared. Each enabled
row, in ascending order, updates the entry of its TRP ID (two rows with the
same ID update it in turn):

=========================  ============================================================
Case                       New entry
=========================  ============================================================
hit, entry invalid         count 1, sum rxtx, minimum and maximum rxtx, misses 0
hit, entry valid           count + 1 and sum + rxtx (both kept once count is 65535), minimum and maximum updated
miss, entry invalid        count 0, sum 0, minimum 24'h7FFFFF, maximum 24'h800000, misses 1
miss, entry valid          misses + 1, held at 255
=========================  ============================================================

The entry becomes valid in every case. The sum is 40 bits, which holds 65,535
values of 24 bits without overflow.

The result unit writes no entry before the occasion's N_TA is known, so a row
that missed waits for it too. The transmit timeline watches the slot records
for an occasion accepted ahead of its slot. The watch ends at the record of
the occasion slot, which gives the N_TA, or at the first record past it
(within half of SLOT_COUNT), which marks the N_TA as missed. On a missed N_TA
the result unit drops the occasion's row results in its N_TA wait, before any
write, and ends the accumulation. The sequencer then sets the late-start flag
and completes the occasion as usual.

Report queue
------------

The result unit serves one request at a time, and a report and an
accumulation never overlap. It holds one REPORT request, a flag and the range
copied at the command, and starts it from idle once no accumulation is
pending. The core takes a REPORT when the result unit starts it, and the
ring's REPORT pending bit stays set until then. The ring therefore refuses a
further REPORT and every REPORT_RANGE write while one REPORT waits, and every
acknowledged REPORT sends the valid entries of its own range.

The ring also refuses CLEAR while a REPORT is pending. The result unit carries
out a CLEAR in the first idle cycle, which is also the cycle in which it starts
a waiting REPORT, so a CLEAR taken while the REPORT waits would empty the
entries before the report reads them. With the refusal a CLEAR reaches the
core only after the REPORT has started, and it waits until that report ends.
When one COMMAND write carries both, the clear still acts first, and the
report sends no word. The ring reset is the exception, because it clears the
ring's view of a REPORT that waits in the core.

The ring CDC returns a synchronized command toggle to the ring through a
four-stage echo delay. While the result unit's REPORT flag is set, the REPORT
echo is held in the second stage. The flag rises in the cycle after the core's
REPORT pulse, which is also the cycle in which the toggle reaches the first
stage, so the toggle cannot pass the second stage before it is held. In the
idle case the echo leaves one clk_core cycle later than it did before.

This variant was chosen because it is the smallest change that keeps the
interface's rule that REPORT is refused only while one is pending. It adds no
flop and one multiplexer, on the echo's second stage, plus a wire from the
existing flag, which suits a gate-level ECO on the routed layout. Keeping
every REPORT instead would have needed a second range register (13 flops) and
its select logic.

In releases 1.0 and 1.0.1 the echo is not held, so REPORT stops being
pending as soon as the core has received it.
A REPORT issued while a report is being sent, or while the result unit
accumulates or waits for an N_TA, then replaces the range of the REPORT that
waits, and the earlier REPORT is lost.

Sequencer and throughput
------------------------

START (taken from the ring CDC) loads the core configuration and asks the
transmit timeline for the occasion's N_TA. A refused (late) occasion ends
there, and one whose slot passes unrecorded ends when the result unit drops
its results. Otherwise the sequencer opens the ingest, runs PASSES passes, drains
the shadows and repeats for each profile, then runs the first-path unit and
the result unit. An occasion with no enabled row ends at once.

The correlation sets the throughput at PASSES x 2,048 cycles a profile, and
with four rows the array fill and the drain of the last pass add 54 cycles
with three columns and 72 with five. With LAG_COLS = 3 a profile takes 22
passes, 45,110 cycles, which is 32,807 cycles when scaled to 16 passes,
against the bound of 33,500. With 4 columns it is 16 passes (32,768 cycles
before the fill and drain) and with 5 columns 13 passes (26,696 cycles). The
ingest is a separate phase paced by the stream, about 1,024 beats a row,
because the RE banks hold exactly one profile. The
sustained rate for four rows is therefore one profile every
PASSES x 2,048 + 4,100 cycles or so. The testbench measures these figures
through the PERF registers.

Clocks and resets
-----------------

=========  =========  ============  ==================
Clock      Port       Period        Uncertainty setup / hold
=========  =========  ============  ==================
clk_core   clk_core   0.941176 ns   28 / 8 ps
clk_ring   clk_ring   5.0 ns        150 / 8 ps
shift      both       10.0 ns       as above
=========  =========  ============  ==================

The two clocks are asynchronous. Every crossing is a two-flop synchronizer
wrapper or held data qualified by a synchronized toggle. The configuration and
the report range stay still in the ring while their command is pending, and
the core copies them on the command's toggle. The status and SLOT_COUNT each
cross by a toggle handshake of their own, the status from core to ring and
SLOT_COUNT from ring to core. For SLOT_COUNT the ring loads slot_held and
toggles slot_request whenever the register differs from slot_held, and after
each reset of either domain, once the previous toggle has been answered. The
core synchronizes the toggle, loads its copy of SLOT_COUNT from slot_held and
returns the toggle as slot_taken, which the ring synchronizes as the answer.
slot_held therefore stays still while its toggle is in flight. The timeline
judges every event with that copy, because it works outside occasions as well.

Each reset pin is synchronized in its own domain by a two-flop synchronizer
and applied synchronously, because no ASAP7 scan flop has an asynchronous
reset. In test mode the synchronizer is bypassed so that the reset pin acts
directly. Clocks run during reset.

The two domains answer each other's resets by a four-phase handshake:

1. The domain in reset raises its in-reset flag and holds it until it sees the
   other domain's answer.
2. The other domain synchronizes the flag, clears its own toggles and its
   received copies while the flag is seen, and returns the flag as its answer.
3. The domain in reset stays in reset, after its pin is released, until it has
   seen its answer rise and fall again.

The core also waits for SLOT_COUNT. The SLOT_COUNT receiver (the request
synchronizer and slot_taken) is reset by the core's reset pin and while the
core's in-reset flag or its answer is 1. The ring clears slot_request while it
sees the flag, before that answer rises, so the receiver never takes a toggle
sent before the reset. It leaves reset before the ring sends the value again,
so that value arrives while the core is held, and the core stays in reset
(slot_wait) until it has arrived. Every other receiving side is held in reset
through the handshake by the domain's held reset, or has its event masked
while the other domain's flag is seen, until the sending side has cleared its
toggle.

So neither side leaves reset while a toggle of the other side is still
unsettled, whatever the reset length or clock phase. The core sends its
status in the first cycle after either reset ends, and the ring reads the core
as busy from the core reset until that status arrives.

The ring node's byte position has no reset. It counts every valid byte, in
ring reset as well, and is set to byte 0 by a cycle with ring_in_valid at 0,
so the node stays in step with a frame during which its reset ends. A flag
that the ring reset clears holds ring_out_valid at 0 for the rest of such a
frame and is set at the next byte 0 or gap. At power-up the position is
unknown until the first gap, which the upstream node sends during its own
reset. The four-state run drives ring_in_valid at 0 from power-up, so the
position is known well before the reset ends.

Clock gating
------------

Every clock gate is an instance of the clock-gate wrapper around
ICGx1_ASAP7_75t_R. The wrapper ORs its reset input into the enable and takes
scan_en as the test enable. Synthesis infers no gates, so a register with a
load enable stays on the free-running clock, behind a feedback multiplexer,
unless it is placed behind a wrapper instance. The units gate their datapaths
as a whole (the PEs as described for the correlator array, the feeders, NCOs,
ingest, power, first-path, timeline and result units, and the bank write bus).
The register groups below are gated on their own load, so that they are not
clocked while the block is idle.

======================================  ===========  =============  ==========================  ==========  =========
Registers                               Instance     Gate           Enable                      Reset       Registers
======================================  ===========  =============  ==========================  ==========  =========
configuration (cfg), report range       u_ring       u_cfg_gate     write_accepted              ring reset  298
configuration copy (core_cfg)           u_cdc        u_cfg_gate     start_event                 core reset  286
held status (status_held)               u_cdc        u_status_gate  status_send                 none        76
held SLOT_COUNT (slot_held)             u_cdc        u_slot_gate    slot_send                   none        20
RE skid entries (entry_data)            u_re_skid    u_entry_gate   push                        none        140
timing-event skid entries (entry_data)  u_tev_skid   u_entry_gate   push                        none        128
report output (rpt_data)                u_result     u_report_gate  rpt_load and stage_valid    none        64
occasions_done and perf_* figures       u_sequencer  u_perf_gate    complete                    core reset  69
======================================  ===========  =============  ==========================  ==========  =========

The gates of the ring node and of the held SLOT_COUNT are the only ones on
clk_ring. A group that has no reset
value has the reset input of its gate tied to 0, so it is clocked in exactly
the cycles of its enable, during reset as well. The enable of the report gate
includes rpt_ready and is timed from that port's input budget. The skid pin
registers stay on the free-running clock because their enable would come
straight from an input port, and so do the results valid bits (entry_valid)
and the valid and flag registers of the array. The SRAM clocks are not gated.

Scan and test
-------------

Every flop is a scan flop. Chains are stitched after placement: per clock
domain, at most about 500 flops each, never ending on a synchronizer's first
stage. Each scan_out is scan_in of its chain passed through the chain and
ANDed with scan_en, so it is 0 in functional mode. Clock gates are
ICGx*_ASAP7_75t_* behind the clock-gate wrapper, with the test enable from
scan_en. In test mode the reset synchronizers are bypassed.

Floorplan
---------

The block is a rectangle of aspect 1.4, sized at the RTL freeze for 52%
utilization, counting standard cells (flops at the size of their scan flops),
tap cells and macros over the core. The core is 206.442 x 146.880 um inside a
1.08 um margin, so the die is 208.602 x 149.040 um (31,090 um\ :sup:`2`).
The outline is the modem's slot and stays fixed: the netlist with the clock
gates of the Clock gating section fills 51.56% of it.

============================  ====================================================
Area                          Contents
============================  ====================================================
south band                    the eight RE banks (16.72 x 42.0 um) 24 nm above the south core edge (see Macro pin escape), as four face-to-face pairs; in pair t bank 2t is mirrored (MY) so both pin edges face an 8.128 um channel that holds row t's feeder in a placement region; the pinless edges of neighbouring pairs abut, so the band is 166.3 um wide, and every pin edge lies 8 nm inside an M5 track, the only access to the macro pins
centre                        the correlator array above the banks, row t in a placement region above pair t, with the NCOs west of their lag lines; between the bank row and the array runs a lane of eight rows (2.16 um) for the write bus, its mid-span register and its buffers
west                          the ingest above pair 0 and the transmit timeline above it, beside the RE stream and timing-event pins
north                         the profile bank centred on the north core edge, with the power and first-path units below it, and the ring node, CDC and sequencer at the north-west beside the ring pins
north-east                    the results bank in the corner by the report pins, with the result unit
============================  ====================================================

Every macro has a 1.08 um halo (four rows) on all sides, which the tap cells
and rows respect. Pins sit on M4 (west and east) and M5 (north), grouped by
interface: the RE stream low and the timing events high on the west edge, the
reports on the east edge below the results bank, and clocks, resets, ring and
scan on the north edge west of the profile bank.

Spare cells
~~~~~~~~~~~

Groups of spare cells are placed among the logic for metal-only changes. Every
placed standard cell, fill and taps included, lies within 20 um of a spare of
each function below, measured between cell centres, and the cells of a group
lie within 5 um of the group's centre. The spares number 1 to 2% of the logic
cells (every placed standard cell with a signal pin, spares excluded), and
their area counts towards the utilization target above. Groups are spread
over the rows, with one more beside the flops of each control unit (ring
node, CDC on each side, sequencer, timeline, result unit, first-path unit)
and of each feeder and NCO, which hold the row and column enables.

========  ===================  =====  ================================================
Function  Cell                 Count  Inputs
========  ===================  =====  ================================================
inverter  INVx2_ASAP7_75t_R    2      tied low
buffer    BUFx2_ASAP7_75t_R    1      tied low
NAND2     NAND2x1_ASAP7_75t_R  1      tied low
NOR2      NOR2x1_ASAP7_75t_R   1      tied high
AOI22     AOI22x1_ASAP7_75t_R  1      tied low
OAI22     OAI22x1_ASAP7_75t_R  1      tied low
mux       AO22x1_ASAP7_75t_R   1      tied low, with a spare inverter on the select
XOR2      XOR2x1_ASAP7_75t_R   1      tied low
flop      SDFHx1_ASAP7_75t_L   2      D tied low, clock, scan enable and chain as below
tie       TIEHIx1_ASAP7_75t_R  1      drives the group's high inputs
tie       TIELOx1_ASAP7_75t_R  1      drives the group's low inputs
========  ===================  =====  ================================================

Every input is tied through the group's own tie cells, so that a metal change
can free it, and every gate output is open. The gates are RVT, the flavour
with the least leakage, because a spare draws leakage in every mode and
counts towards the idle power ratio. None is SLVT, so the spares only lower
the SLVT share. The flops are the design's scan flop. Each takes the clock net
of most of the nine flops nearest its group, and a clock gate's output where
any of them is gated, so that the tree builder balances it, a change that uses
it gets a clocked flop, and it draws clock power only when its neighbours do.
The gate must open during its domain's reset, as every gate built with the
reset in its enable does, so that a change can give the flop a synchronous
reset through its D. The enables of five gates do not depend on the reset, so
they are not known to open in it (the entry gates of both skid buffers, the
status and SLOT_COUNT captures of the CDC and the report capture of the result
unit), and a group among their flops takes the free-running clock of the
nearest flops' domain instead. Flops behind those gates also left the
formal comparison undecided (runs equiv-21-1 and equiv-21-2).
On the free-running clocks the spare flops cost about 0.4 mW at TT in every
mode, tree included, which put the idle power ratio over its limit (run
spares-1). Each spare flop is on a scan chain, so that it is tested and a
change keeps the chain whole. Gates, tie cells and tie nets are dont_touch.
The flops are not, since the tree builder cannot connect a dont_touch flop.

Layers and power grid
---------------------

Signals and clocks use M2 to M7. M8 and M9 carry only the power mesh, whose M9
straps are the supply pins. At least a third of the M7 tracks belongs to the
modem's RF-interface buses. They run in three vertical bands of 363 M7 tracks
each (23.232 um), one centred in each third of the core width, which hold
1,089 of the 3,260 M7 tracks over the die. The integration notes give their
edges. The bands are M7 routing blockages, and no M7 wire, strap or via lies
inside them.

========  ============  =========  ==========  ====================================
Layer     Width (um)    Pitch      Direction   Use
========  ============  =========  ==========  ====================================
M1, M2    0.018         0.54       horizontal  cell rails
M5        0.12          5.4        vertical    rail straps, and the macros' M4 supply pins
M6        0.288         5.4        horizontal  straps
M7        0.544         5.44       vertical    straps outside the bands
M8, M9    1.6           16.2       both        mesh, M9 is the supply pin layer
========  ============  =========  ==========  ====================================

Macro pin escape
----------------

Every macro's signal pins are 24 x 24 nm squares on M4 along one edge, and
the macro obstructs M1 to M4 over its whole area. M4 in the kit is horizontal,
right-way on-grid only and rectangles only, so a pin is reached either by an M4
wire on the pin's own track or by a V4 from an M5 track just outside the edge.
A pin between two M4 tracks can only be reached by a jog, which breaks the
rectangle-only and end-of-line rules. The first signal pin's centre lies
0.060 um above the macro origin, so every macro is placed at a y that is a
multiple of the M4 pitch (0.048 um): the RE banks 24 nm above the south core
edge and the profile and results banks 24 nm below the north core edge. Each
pin edge also lies 8 nm inside an M5 track.

==============  =====  =========  =======================  ====================
Macro           Pins   Pin pitch  Free M4 tracks between   M5 tracks per column
==============  =====  =========  =======================  ====================
RE bank         139    0.288 um   5                        1
profile bank    75     0.528 um   10                       1
results bank    138    0.144 um   2                        2
==============  =====  =========  =======================  ====================

A pin that turns up to M5 needs an M5 stub of at least 0.083 um (the 0.002
um\ :sup:`2` minimum area at 0.024 um width) and 0.040 um end to end from the
next stub on that track, plus the 0.011 um V4 enclosure at each end, so one
M5 track serves pins at least 0.145 um apart. At the results bank's 0.144 um
pitch, alternate pins need a second track, and the escape needs two M5 tracks
and the 0.048 um end-of-line keep-out of the M4 stubs, 0.144 um in all. The
pin side therefore needs a keep-out of that depth with no standard cell and no
strap in it. The 1.08 um halo holds no rows, and the M5 strap pairs take the
offset that keeps them furthest from the pin edges (4.692 um from the core
edge, at least 0.392 um clear), so both exceed the escape depth, and the
feeder channels keep 5.968 um between the halos of each pair.


RTL freeze
----------

The RTL is frozen at commit ce0a664, which registers the bank write bus at
mid-span. The outline that goes with it is a die of 208.602 x 149.040 um
(31,090 um\ :sup:`2`) around a core of 206.442 x 146.880 um, and it can be
locked as a goal. A later RTL change needs a reason from a report, a review
finding or a failing test.

One change has been made since, for a failing check. The power-ratios check
measured idle at 18.40% of full load (limit 15%), and its breakdown (run
record power-1) put 4.34 of the 4.63 mW of idle power in clock power that no
gate switched off. The register groups of the Clock gating section, all but
the held SLOT_COUNT, were then put behind gates of their own, with every port
cycle-for-cycle unchanged.

Release 1.1 added the change of the Report queue section, for REPORTs that
the bench showed lost, as a gate-level ECO on the routed layout of release
1.0. Release 2.0 is a base-layer revision. Its RTL holds that change and three
fixes for faults of release 1.1, which the interface describes under Earlier
releases:

* the ring refuses CLEAR while a REPORT is pending (Report queue),
* the byte position of the ring node keeps counting through a ring reset
  (Clocks and resets),
* an occasion whose slot passes unrecorded is dropped (Results).

Release 2.1 changes the RTL in two points, which the interface
describes under Earlier releases: the RE stream closes after each profile's
last beat (Stream port), and SLOT_COUNT reaches the core by a handshake of its
own (Clocks and resets).

Release 2.2 changes the RTL in one point, which the interface describes
under Earlier releases: the core's side of the SLOT_COUNT handshake stays in
reset until the ring has answered the core's reset, so that a core reset
ends only with the SLOT_COUNT that the ring sends after it (Resets).
