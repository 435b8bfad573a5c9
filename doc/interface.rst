Interface
=========

souris_mrtt has two clocks, two reset inputs and five interfaces. Every signal
is active high unless its name ends in ``_n``. Bit 0 is the least significant
bit of every word. The data path and its arithmetic are given in the
specification, and this chapter gives what is seen at the pins.

Ports
-----

=================  =====  ======  ==========  ======================================
Port               Dir    Width   Clock       Function
=================  =====  ======  ==========  ======================================
clk_core           in     1                   core clock, 1.0625 GHz
rst_core_n         in     1       async       core reset, active low
clk_ring           in     1                   register ring clock, 200 MHz
rst_ring_n         in     1       async       ring reset, active low
re_tdata           in     64      clk_core    two resource elements per beat
re_tvalid          in     1       clk_core    RE stream valid
re_tready          out    1       clk_core    RE stream ready
re_tlast           in     1       clk_core    last beat of one symbol of one TRP
re_tuser           in     5       clk_core    occasion tag and first-beat flag
tev_data           in     64      clk_core    timing event word
tev_valid          in     1       clk_core    timing event valid
tev_ready          out    1       clk_core    timing event ready
rpt_data           out    64      clk_core    report word
rpt_valid          out    1       clk_core    report valid
rpt_ready          in     1       clk_core    report ready
ring_in_data       in     8       clk_ring    ring byte from the previous node
ring_in_valid      in     1       clk_ring    ring byte valid
ring_out_data      out    8       clk_ring    ring byte to the next node
ring_out_valid     out    1       clk_ring    ring byte valid
scan_en            in     1       static      scan shift enable
test_mode          in     1       static      test mode, bypasses the reset synchronizers
scan_in            in     20      shift       scan chain inputs
scan_out           out    20      shift       scan chain outputs, 0 while scan_en is 0
=================  =====  ======  ==========  ======================================

The RE stream and the timing-event port are AXI4-Stream style slaves, and the
report port is a master. A transfer takes place on a rising edge of clk_core
at which valid and ready are both 1. Every data input is registered at the pin
except rpt_ready, which selects the load of the report output registers. No
output has logic after its flop.

In functional mode scan_en and test_mode are 0. In shift mode both clock ports
run at 100 MHz and scan_en and test_mode are 1.

RE stream
---------

Each beat carries two resource elements (RE) of 16-bit signed I and Q.

=============  =========================
Bits           Field
=============  =========================
[15:0]         RE 0, I
[31:16]        RE 0, Q
[47:32]        RE 1, I
[63:48]        RE 1, Q
=============  =========================

=============  ==============================================================
re_tuser bit   Meaning
=============  ==============================================================
[3:0]          occasion tag
[4]            first beat of a profile
=============  ==============================================================

A profile is sent as one block of beats. The enabled TRP rows come in
ascending order. Each row sends its K symbols in the order i = 0 to K-1, where
K is the row's comb size. Symbol i carries the REs m = 0, 1, 2 and so on, up
to the last subcarrier below 2048, two per beat in ascending m. The REs of
symbol i lie on subcarriers n = m K + r\ :sub:`i`, with the residue
r\ :sub:`i` given in the specification. A symbol with an odd RE count ends
with a beat whose RE 1 is ignored. re_tlast is 1 on the last beat of each
symbol.

The first beat of every profile has re_tuser[4] = 1 and every other beat has
it 0. Every beat of a profile carries the occasion tag that was configured for
its occasion.

The RE stream is stalled (re_tready = 0) except while the ingest takes a
profile. After START the ingest accepts beats and discards them until a beat
arrives with re_tuser[4] = 1 and the configured occasion tag. That beat is the
first beat of profile 0. Beats discarded before profile 0 set no flag. Each
later profile begins the same way, after the passes of the previous profile,
and beats discarded before its first beat set the sticky stream error flag. A
re_tlast on a beat where the ingest does not expect the end of a symbol, or
missing where it does, also sets the stream error flag. The ingest still
counts beats by the configured comb sizes and ignores re_tlast for framing.

re_tready is 0 from the cycle after the last beat of a profile has been
transferred. No further beat is transferred until the ingest opens for the
next profile, after the passes of this one, or for the next occasion, after
its START. Beats of a next profile or occasion therefore stay at the source,
through a core reset as well. While one beat of the profile is left to cross
the port, re_tready is 1 for single cycles only, so a source that pauses before
the last beat sees re_tready toggle.

re_tready can also fall at any other beat of a profile (for example while the
ingest writes a row's tail words), and a source must hold re_tvalid, re_tdata,
re_tlast and re_tuser until the beat is taken.

Timing events
-------------

tev_ready is 1 at all times except while the core is in reset. Every event is
taken in the cycle it is offered.

===============  ============  ==================================================
tev_data[63:60]  Event         Fields
===============  ============  ==================================================
4'h1             slot start    [19:0] slot number
4'h2             TA absolute   [19:0] slot at which it applies, [45:24] N_TA in Tc
4'h3             TA relative   [19:0] slot at which it applies, [47:24] signed change of N_TA in Tc
other            none          ignored
===============  ============  ==================================================

Bits not listed are ignored. A slot start makes its slot the current slot.
A timing-advance (TA) command is placed in the eight-entry TA queue. A command
that finds the queue full is dropped and sets the sticky TA overflow flag.

Commands are applied in arrival order, one per cycle, from the head of the
queue. The queue is full when it holds eight commands as a command arrives,
even if the head leaves in that cycle. Slot numbers are below SLOT_COUNT. The head is applied once it is due. It is due when a current slot
exists and d = (current slot - apply slot) mod SLOT_COUNT is below
SLOT_COUNT / 2, rounded down. A command for the current slot or for a slot
already passed is therefore applied at once. An absolute command sets N_TA.
A relative command adds its change to N_TA, and the sum is clamped to 0 and
2\ :sup:`22` - 1. A slot start is recorded, with the N_TA in force, in the
first cycle in which the head of the queue is not due, so every command due
at that slot is applied before the record. A slot start that arrives while an
earlier one waits for its record records the earlier one at once.

The timeline takes each event in the cycle after the port has taken it, and
applies commands from the second cycle after a slot start. A slot start taken
in cycle n is therefore recorded in cycle n + 2 when the queue is empty, and
in cycle n + 11 when it holds eight commands due at that slot. Each command
that arrives after the slot start and before its record can delay the record
by up to two cycles. Slot starts must be at least 16 clk_core cycles apart,
with at most three TA commands in the 16 cycles after each slot start. A
command that arrives less than 16 cycles after a slot start may then be
applied before or after that slot's record.

The last four records (slot number, N_TA) are kept. The occasion's N_TA is the
one recorded for its occasion slot. At START the records are searched for the
occasion slot. When it is found, its N_TA is taken, and when two records hold
it, as a SLOT_COUNT of 3 or less allows, the newer counts. When it is not
found and the occasion slot is still ahead (no slot start since reset, or
(occasion slot - current slot) mod SLOT_COUNT between 1 and SLOT_COUNT / 2 - 1),
the N_TA is taken at the record of that slot. A slot that has started but is
not yet recorded counts as ahead. Otherwise the slot began too long ago: the
core refuses the occasion, sets the sticky late-start flag and returns to idle
without taking any RE. A refused occasion is not counted in STATUS and leaves
the PERF registers unchanged. The result stage waits for the N_TA if
the occasion slot has not yet been recorded.

The wait ends without an N_TA at the first slot record that lies past the
occasion slot, that is with (recorded slot - occasion slot) mod SLOT_COUNT
between 1 and SLOT_COUNT / 2 - 1. A record of a slot before the occasion slot
keeps the wait. The occasion's results are then dropped, and no results entry
is written or changed by it, not even a miss. The core sets the sticky
late-start flag, and the occasion completes, is counted in STATUS and writes
the PERF registers.

The timeline judges TA commands, slot records and the occasion slot with the
SLOT_COUNT that the register holds, which the ring sends to the core after
every write and after each reset. A write is in force at most 3 clk_ring
cycles and 4 clk_core cycles after byte 7 of its frame has arrived (at most 2
clk_ring and 4 clk_core cycles after the acknowledged byte 7 has left), for
every event that the port takes from then on. The core has answered the
transfer at most 5 clk_ring cycles after byte 7, before a further frame can
end, so a second write never waits for the first and is in force as soon.
After a core reset the register's value is in force from the end of the
reset, that of a write acknowledged as the reset begins included. A ring reset returns the register to 10240, which the ring sends once
the ring reset has ended. The core keeps the earlier value until then, and
10240 is in force at most 1 clk_ring cycle and 4 clk_core cycles after the
ring reset ends.

Report stream
-------------

A report is started by the REPORT command. For every TRP ID from the first to
the last ID of REPORT_RANGE, in ascending order, whose results entry is valid,
two words leave in this order. A range whose last ID is below its first sends
nothing. A report leaves the entries unchanged.

The result unit runs one report at a time and holds one more REPORT while it
sends a report, accumulates an occasion or waits for the occasion's N_TA. That
REPORT stays pending until the result unit starts it, and until then the ring
refuses a further REPORT, every REPORT_RANGE write and CLEAR. Every acknowledged
REPORT therefore sends the valid entries of its own range exactly once, after
the words of the REPORTs acknowledged before it. The entries are read as the
report runs, so a REPORT that waits behind an accumulation includes its
results.

=======  =====================================================================
Word     Fields
=======  =====================================================================
A        [63:62] 2'b10, [61:56] TRP ID, [55:40] count, [39:0] sum
B        [63:62] 2'b01, [61:56] TRP ID, [55:48] misses, [47:24] minimum, [23:0] maximum
=======  =====================================================================

Count, sum, minimum and maximum describe the accumulated receive-minus-transmit
values (Rx-Tx) of the TRP ID, in Tc/16, signed. Misses counts occasions in
which the first-path unit found no lag above the threshold. An entry that has
seen only misses reports count 0, sum 0, minimum 24'h7FFFFF and maximum
24'h800000.

rpt_valid and rpt_data come from registers. The registers load the next word
when rpt_valid is 0 or rpt_ready is 1, so each word is held until it is taken,
and a word is never repeated or lost.

Register ring
-------------

The ring carries frames of eight bytes. ring_in_valid is 1 for every byte of a
frame, and the eight bytes of a frame come on consecutive cycles of clk_ring.
A cycle with ring_in_valid at 0 ends any partial frame, which is forwarded and
not acted on. Bytes 3 to 6 of a partial read for this node may carry the
register's value, and every other byte of a partial frame leaves unchanged.
After eight valid bytes the next valid byte starts a new frame.

======  ======================================================================
Byte    Contents
======  ======================================================================
0       [7:6] command (2'b01 read, 2'b10 write, others none), [5:0] node ID
1       address [15:8]
2       address [7:0]
3       data [31:24]
4       data [23:16]
5       data [15:8]
6       data [7:0]
7       status: [0] acknowledged, [1] refused, [2] error, [7:3] passed on
======  ======================================================================

Every byte leaves on ring_out_data exactly two clk_ring cycles after it
arrived, with ring_out_valid equal to the arriving ring_in_valid, except
around a ring reset (see Resets). A frame is
for this block when its node ID equals 6'h15 and its command is a read or a
write. Other frames pass unchanged. For a read, bytes 3 to 6 leave carrying the
register's value. A read returns one sample of the register, taken when byte 2
has arrived. For a write, the register is written when byte 7 has arrived.
Byte 7 leaves with the incoming status ORed with this block's answer, which
sets exactly one of bits 0 to 2 for each of its accesses: acknowledged for a
completed access, refused for a refused write, error for an address outside
the map or a write to a read-only register. A refused or erroneous write
changes nothing, and a read of an address outside the map returns 0.

Registers
---------

All registers are 32 bits wide, and fields not listed read 0. The
configuration registers and REPORT_RANGE are held in the ring domain and take
their defaults at a ring reset. Configuration registers (lock "busy")
refuse writes while the core is busy, while a START is pending, or while the
core is in reset. REPORT_RANGE refuses writes while a report is pending.

========  ==============  ======  =======  =====================================
Address   Name            Access  Lock     Fields
========  ==============  ======  =======  =====================================
16'h0000  ID              RO               32'h4D525454
16'h0004  COMMAND         WO               [0] START, [1] CLEAR, [2] REPORT
16'h0008  STATUS          RO               see below
16'h000C  PERF_PROFILE    RO               [15:0] profile cycles, [20:16] passes
16'h0010  PERF_INGEST     RO               [15:0] ingest cycles
16'h0014  PERF_OCCASION   RO               [23:0] occasion cycles
16'h0018  REPORT_RANGE    RW      report   [5:0] first ID, [13:8] last ID
16'h0020  OCC_CTRL        RW      busy     [3:0] row enables, [7:4] occasion tag, [11:8] profiles minus 1, [15:12] RE shift, [19:16] power shift
16'h0024  OCC_SLOT        RW      busy     [19:0] occasion slot, [27:20] slot in frame
16'h0028  SLOT_COUNT      RW      busy     [19:0] SLOT_COUNT, default 10240, sent to the core on every write (see Timing events)
16'h002C  ZOOM            RW      busy     [15:0] lag phase base, [31:16] lag phase step
16'h0030  THRESHOLD       RW      busy     [3:0] peak factor, [11:4] noise factor
16'h0034  LAG_SCALE       RW      busy     [15:0] Tc/16 per lag
16'h0038  RX_OFFSET       RW      busy     [23:0] receive offset, signed Tc/16
16'h003C  TA_OFFSET       RW      busy     [21:0] N_TA,offset in Tc
16'h0040  ROW0_CFG        RW      busy     [5:0] TRP ID, [7:6] comb, [11:8] comb offset, [15:12] first symbol
16'h0044  ROW0_SEQ        RW      busy     [11:0] PRS sequence ID
16'h0048  ROW1_CFG        RW      busy     as ROW0_CFG
16'h004C  ROW1_SEQ        RW      busy     as ROW0_SEQ
16'h0050  ROW2_CFG        RW      busy     as ROW0_CFG
16'h0054  ROW2_SEQ        RW      busy     as ROW0_SEQ
16'h0058  ROW3_CFG        RW      busy     as ROW0_CFG
16'h005C  ROW3_SEQ        RW      busy     as ROW0_SEQ
========  ==============  ======  =======  =====================================

The comb field codes the comb size K: 0 for 2, 1 for 4, 2 for 6 and 3 for 12.
RW registers read back as written, and a comb offset of K or more is taken
modulo K where it is used. All other defaults are 0.

COMMAND is a write that issues each command whose bit is 1. The write is
refused, and issues nothing, when any command it asks for cannot be issued:
START while the core is busy, in reset or with a START pending; CLEAR while the
core is in reset, a CLEAR is pending or a REPORT is pending; REPORT while the
core is in reset or a REPORT is pending. A write that issues CLEAR and REPORT
together clears the entries first, so that report sends no word. A read of
COMMAND returns 0.

======  ===================================================================
STATUS  Meaning
======  ===================================================================
[0]     busy: an occasion runs, a START is pending, or the core is in reset or has not yet sent its status since
[1]     START pending
[2]     CLEAR pending
[3]     REPORT pending
[4]     TA overflow (sticky)
[5]     late start (sticky)
[6]     stream error (sticky)
[7]     core in reset
[15:8]  occasions completed, modulo 256
======  ===================================================================

The sticky flags, STATUS[15:8] and the PERF registers show the core's figures.
A core reset sets them to 0, and after a ring reset they read 0 until the core
has sent its status (STATUS bit 0 reads 1 until then). They follow a change in
the core at most 7 clk_ring cycles later.

A command is pending from its COMMAND write until the core's status shows
that the core has taken it, at most 7 clk_ring cycles after the core takes it.
The core takes START and CLEAR as they arrive, at most 2 clk_ring cycles after
the acknowledged byte 7 has left, so they stay pending for at most 8 clk_ring
cycles after it. The core takes a REPORT when the result unit starts it. The
sticky flags are set in the core, and cleared by a core reset and by CLEAR. A
flag that is set in the cycle in which the core takes CLEAR stays set.

An occasion with no enabled row completes at once and is counted, with
profile and ingest cycles of 0. It is judged against its occasion slot all the
same, so when that slot began too long ago it is refused as late like any
other occasion, sets the late-start flag and is not counted. An accepted one
does not wait for the record of its slot, and a slot that then passes
unrecorded sets no flag. The PERF registers are written by the core at the
end of every occasion. Profile cycles run from the start of the last profile's
first pass, one cycle before its first RE-bank read, to the end of its drain,
two cycles after the last profile-bank write. Ingest cycles run from the first
beat taken of the last profile to the cycle after its last RE-bank write.
Occasion cycles run from the START taken by the core to the end of its last
results-bank write, or to the cycle in which its results are dropped. Each counter holds at its largest value.

Commands
--------

START copies the configuration, apart from SLOT_COUNT, into the core and
starts an occasion. CLEAR clears the sticky flags when the core takes it and
marks every results entry invalid once the result unit is idle. A flag that is
set in between stays set, such as the late-start flag of an occasion whose
results are dropped while the CLEAR waits. REPORT sends the valid entries of
REPORT_RANGE on the report stream.

Requests that meet
------------------

======================================  ====================================================
Requests                                Outcome
======================================  ====================================================
results accumulation and report drain   never overlap; whichever the result unit takes first runs to its end, and an accumulation wins a tie
CLEAR and accumulation or report        the sticky flags clear when the core takes CLEAR, and the entries are marked invalid in one cycle once the result unit is idle, so a late-start flag set by an occasion dropped in between stays set
CLEAR and a waiting REPORT              CLEAR is refused in the ring while the REPORT is pending, so it is acknowledged only after the REPORT has started and then waits until that report ends
CLEAR and REPORT in one COMMAND write   CLEAR acts first, and the report finds no valid entry
sticky flag set and CLEAR together      the flag is set and stays set
profile-bank read-modify-write and      never overlap; the first-path unit starts only after the sequencer has drained the last pass
first-path reads
RE banks written and read               never overlap; the feeders read only after the ingest has written the last word of a profile
TA command and slot start together      cannot happen, the port takes one event a cycle; a command due at a slot is applied before the slot is recorded
configuration write and START           the write is refused once START is pending or the core is busy; a write before START is taken by that START
START and a running occasion            refused in the ring; the STATUS busy bit is set while refused
report request during an occasion       served by the result unit between accumulations
REPORT during a report or accumulation  the REPORT waits in the result unit and stays pending until it starts, and a further REPORT or REPORT_RANGE write is refused until then
======================================  ====================================================

Resets
------

Each reset input is synchronized in its own domain and acts synchronously. A
reset of either domain alone is answered by the other domain before it ends,
so the two domains always agree on their handshakes.

A core reset aborts the occasion, empties the TA queue, sets N_TA to 0, forgets
the current slot and the slot records, marks every results entry invalid, clears the
sticky flags and holds re_tready, tev_ready and rpt_valid at 0. The core's
copy of the configuration returns to its defaults, and a REPORT that waits in
the result unit is dropped. The core leaves reset only once the ring has sent
it SLOT_COUNT after clearing its side of the handshakes, so that the
register's value is in force from the end of the reset; the core takes no
SLOT_COUNT that the ring sent before it saw the reset. The ring keeps its
configuration registers and REPORT_RANGE. STATUS bit 7 reads 1 from the start
of the core reset until at most 2 clk_ring cycles before its end, and bit 0
reads 1 until the core has left reset and sent its status. A START in that
window is refused.

A core reset also drops every START, CLEAR and REPORT that is still pending in
the ring, and none of them acts in the core. The three pending bits read 0 from
the ring cycle after STATUS bit 7 rises. A command whose COMMAND write ended in
the ring cycle just before bit 7 rose is dropped as well, although it was
acknowledged. COMMAND writes are refused until bit 7 has fallen again, and a
CLEAR or REPORT acknowledged after that acts once the core has left reset.

A ring reset returns the configuration registers and REPORT_RANGE to their
defaults and holds ring_out_valid at 0, from the fourth or fifth clk_ring edge
after rst_ring_n falls. A pending command acknowledged 3 or more clk_ring
cycles before the registers return to their defaults has reached the core and
acts whole; one acknowledged 2 cycles before may act or be dropped, since it
crosses to the core in the same clk_ring cycle as the ring reset; one
acknowledged later is dropped. A START that acts runs with the configuration
it copied. The core keeps its copy of
the configuration and its SLOT_COUNT, which changes to 10240 only after the
ring reset (see Timing events), and any running occasion runs to its end. A REPORT that
already waits in the result unit still runs, unless a REPORT acknowledged
after the ring reset reaches the result unit first, in which case only the
later one runs. After the ring reset that waiting REPORT no longer shows as
pending, so a CLEAR acknowledged after the ring reset can meet it in the
result unit. The CLEAR then acts first, and the waiting REPORT finds its
entries invalid and sends no word.

The ring node counts the bytes of a frame through a ring reset, and only a
cycle with ring_in_valid at 0 sets the count back to byte 0. When a ring reset
ends inside a frame, the rest of that frame is not acted on and leaves with
ring_out_valid at 0, so the nodes downstream see a gap and stay framed. The
next frame is decoded and served. At power-up the count is set by the first
cycle with ring_in_valid at 0, which the node upstream provides by holding
ring_out_valid at 0 in its own ring reset.

The reset inputs may be asserted at any time and for any length of time of
at least two cycles of their own clock. A core reset ends only once the ring
domain has seen it and cleared its side of the handshakes, and a ring reset
likewise ends only once the core has seen it. While the other domain is
itself in reset, a reset is held until the other reset ends. Otherwise the
core reset ends at most 5 clk_ring and 5 clk_core cycles after rst_core_n
rises, a wait for SLOT_COUNT included, with clk_core at least three times as
fast as clk_ring. That is less than 6 clk_ring cycles at this block's clock
frequencies; the longest case is a pulse of two clk_core cycles, whose
handshake with the ring is still under way as the pin rises.
The ring reset ends at most 9 clk_ring cycles after rst_ring_n rises. After
a reset ends, the ports accept transfers from the first cycle, and a ring
access in the first whole frame that begins after a ring reset has ended is
served.

Earlier releases
----------------

This chapter describes release 2.2. Release 2.1 differs in one point:

* A core reset of a few clk_core cycles can end before the SLOT_COUNT that the
  register holds has reached the core. When the ring had sent SLOT_COUNT to
  the core since the last core reset, the core can take that earlier transfer
  again and leave reset with it, and a write acknowledged as the reset began
  comes into force up to about 2 clk_ring cycles after the reset ends, so the
  first events after the reset can be judged with the value before the write.

Release 2.0 differs from release 2.1 in two further points:

* re_tready can stay 1 after the last beat of a profile, so the RE skid buffer
  can take beats of the next profile or occasion, and a core reset drops them.
* The core's SLOT_COUNT is the one copied at START, and 10240 after a core
  reset, so TA commands and slot records outside an occasion are judged with
  the value of the last START.

Release 1.1 differs from release 2.0 in three further points:

* CLEAR is not refused while a REPORT is pending. A CLEAR acknowledged while a
  REPORT waits in the result unit acts in the cycle in which that REPORT
  starts, and the REPORT sends no word.
* The ring reset sets the byte count to byte 0. With frames back to back, a
  ring reset that ends inside a frame makes the node take the next byte as
  byte 0, and every later frame is decoded out of step until ring_in_valid
  falls. A data byte can then be taken as an access to this node, and
  ring_out_valid can rise inside a frame of the nodes downstream.
* Only a record of exactly the occasion slot ends the wait for the N_TA. When
  that slot passes unrecorded, the core stays busy until the slot number comes
  round again or a core reset. Until then START is refused, a waiting REPORT
  stays pending and CLEAR does not act. Rows that missed may already have
  been written.

Releases 1.0 and 1.0.1 also lack the REPORT queue. A REPORT stops being
pending as soon as the core has received it, a few ring cycles after the
write, even when the result unit cannot start it yet. A second REPORT issued
while a report is being sent, or while the result unit accumulates or waits
for an N_TA, is then acknowledged and replaces the range of the REPORT that
waits. The earlier REPORT sends nothing. With those releases a REPORT must not
be issued until every word of the previous report has been taken, and during
an occasion only one REPORT may be issued until the occasion has completed.
