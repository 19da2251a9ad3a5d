Neligh-LRM interface
====================

Neligh-LRM takes a byte stream of 16-byte beats, finds byte ranges that repeat
earlier data, and reports them on a record stream. This document gives what is
seen at the ports of ``lrm_top`` and at the ports of the hardened slice
``lrm_slice``, the register map and the record formats. It is written to be
verified from: every rule that the testbench checks is stated here once.

``LANES`` (L) is 16. The delivered block is built and tested at L = 16 only,
and every rule here is given for that value. The slice's RTL takes L as a
parameter, but the top's position and insert logic assume 16 lanes.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 714 ps (1.4 GHz). Every datapath register and every SRAM.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released
       synchronously to ``clk`` inside the block.
   * - ``reg_clk``
     - in
     - Register-port clock, 10 ns, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register-port reset, active low. Asserted asynchronously, released
       synchronously to ``reg_clk`` inside the block.

Both resets must be held low for at least four cycles of their own clock. When
they are released the block is ready as follows.

* After ``rst_n`` rises, the index banks are cleared by a 256-cycle sweep.
  ``in_ready`` and ``rec_valid`` stay low until the sweep has ended. The first
  cycle with ``in_ready`` high comes between 258 and 272 ``clk`` cycles after
  the first ``clk`` edge that sees ``rst_n`` high.
* After ``reg_rst_n`` rises, the register port accepts a request four
  ``reg_clk`` cycles later.

What each reset clears is given under `Resets of one domain`_.


Data stream
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``in_valid``
     - in
     - A beat is offered.
   * - ``in_data[127:0]``
     - in
     - The beat. Byte k is ``in_data[8k+7:8k]``.
   * - ``in_ready``
     - out
     - The block accepts the beat on this edge.

A beat is accepted on a rising edge of ``clk`` where ``in_valid`` and
``in_ready`` are both high. ``in_ready`` is registered and does not depend on
``in_valid``. It is forced low, without waiting for a clock edge, while
``rst_n`` is low, so no beat is accepted on the edge that starts a core reset.

Beats are numbered from the start beat (zero unless set by ``START_BEAT``)
and the beat number has 36 bits. The stream position of byte k of beat b is
``16*b + k`` modulo 2\ :sup:`40`. Positions, locations and distances are all
taken modulo 2\ :sup:`40` (distances are never ambiguous, because every
source the block reports lies within 2\ :sup:`32` blocks of the current
position).

``in_ready`` falls when the sweep runs, or when the candidate FIFO has fewer
than 14 free entries. ``in_ready`` is registered, so it follows the candidate
FIFO one cycle late.

The pin order of the stream is that of the abutting staging buffer. From west
to east along the south edge: ``in_data[0]`` to ``in_data[127]``, then
``in_valid`` and ``in_ready``, then ``clk`` and ``rst_n`` at the middle of the
edge.


Record stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rec_valid``
     - out
     - A record is offered.
   * - ``rec_data[127:0]``
     - out
     - The record.
   * - ``rec_ready``
     - in
     - The consumer takes the record on this edge.

A record is transferred on a rising edge of ``clk`` where ``rec_valid`` and
``rec_ready`` are both high. ``rec_valid`` and ``rec_data`` are registered and
are held until the transfer. ``rec_valid`` is forced low while ``rst_n`` is
low.

Candidate records and match records wait in two FIFOs. Each kind leaves in
the order in which it was issued, and a waiting candidate record always
leaves before a waiting match record, so the order between the two kinds is
free. A candidate record counts for this rule from the 11th rising edge
after its beat, so no match record is loaded into the output on that edge
or later before it. With ``rec_ready`` high, a candidate record therefore
never waits.

Pin order, continuing eastward after ``rst_n``: ``rec_ready``, ``rec_valid``,
then ``rec_data[0]`` to ``rec_data[127]``. This is the order of the abutting
dedup-table block.


Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request, four-phase.
   * - ``reg_we``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[15:0]``
     - in
     - Byte address. Bits 1 and 0 are ignored.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - Acknowledge, four-phase.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high.

All of these are timed to ``reg_clk``, with 5 ns each way. An access runs as
follows.

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable, and holds them stable while ``reg_req`` is high.
2. The block performs the access exactly once and raises ``reg_ack``. For a
   read, ``reg_rdata`` is valid from the edge on which ``reg_ack`` rises
   until ``reg_ack`` falls.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` again on the
   edge after it sees ``reg_ack`` low.

An access takes about six ``reg_clk`` cycles from ``reg_req`` to
``reg_ack``, plus the time the core spends on it. The pin order along the
north edge, from west to east, is ``reg_clk``, ``reg_rst_n``, ``reg_req``,
``reg_we``, ``reg_addr[0]`` to ``reg_addr[15]``, ``reg_wdata[0]`` to
``reg_wdata[31]``, ``reg_ack``, ``reg_rdata[0]`` to ``reg_rdata[31]``.

``reg_ack`` is forced low, without waiting for a clock edge, while
``reg_rst_n`` is low.


Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. 0 in functional mode.
   * - ``test_mode``
     - in
     - Bypasses the reset synchronizers. 0 in functional mode.
   * - ``scan_in[47:0]``
     - in
     - Chain inputs.
   * - ``scan_out[47:0]``
     - out
     - Chain outputs.

Chains 8s to 8s+7 run through slice s. Chains 32 to 46 are the top's own
chains on ``clk``, and chain 47 is the top's chain on ``reg_clk``. In
functional mode both test inputs are held at 0 and ``scan_out`` has no
meaning. The test ports sit on the north edge, east of the register port.


Fingerprint
-----------

The fingerprint of the window that ends at position p is the 64-byte window
read as a polynomial over GF(2), reduced modulo

   P(x) = x\ :sup:`64` + the polynomial whose coefficients are the bits of
   ``64'h9E37_79B9_7F4A_7C23`` (bit i is the coefficient of x\ :sup:`i`).

Byte ``v`` at position q contributes ``v(x) * x^(8*(p-q))``, where bit i of
the byte is the coefficient of x\ :sup:`i` in ``v(x)``. So the newest byte is
the least significant and the oldest byte, at p-63, is multiplied by
x\ :sup:`504`. Bit i of the 64-bit fingerprint ``fp`` is the coefficient of
x\ :sup:`i` of the remainder. P(x) is irreducible.

A window is complete when all its 64 bytes were accepted after the last core
reset. Only complete windows are probed or inserted. After a core reset the
first complete window is the one that ends at the 64th byte accepted.

Example: a window of 64 zero bytes has ``fp = 0``. A window whose newest byte
is 8'h01 and whose other bytes are zero has ``fp = 1``.


Index
-----

The index has four slices, each of 16 banks of 256 buckets, and a bucket holds
two entries. A fingerprint selects its place by these fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of ``fp``
   * - slice
     - ``fp[1:0]``
   * - bank
     - ``fp[5:2]``
   * - bucket
     - ``fp[13:6]``
   * - tag
     - ``fp[41:14]``

An entry has 64 bits, and a bucket is one 128-bit SRAM word with entry 0 in
bits 63 to 0 and entry 1 in bits 127 to 64.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - 63:36
     - tag
   * - 35:4
     - location, the 256-byte block number ``p[39:8]`` of the indexed window's
       last byte p
   * - 3:0
     - age. 0 marks an empty entry.

Insert. A complete window whose last byte p has ``p mod 256 = 255`` is
inserted. At L = 16 that is lane 15 of every beat b with ``b mod 16 = 15``.
The new entry replaces the entry of lower age in its bucket (entry 0 if the
ages are equal). It gets age 15, and the age of the other entry is lowered by
one unless it is 0 or 1. So an empty entry is filled first, and after that
the older entry is replaced.

Probe. Every complete window is probed, the inserted ones too. A probe hits
when an entry of its bucket has a non-zero age and the probe's tag. If both
entries hit, the one of higher age (the newer) is reported. A hit reports the
lane and the entry's location. The source of the hit is the window that ends
at ``s = 256 * location + 255``, and its distance is ``d = p - s``.

Bank arbitration. Every probe reaches the bank that its fields select, in the
same cycle as the other probes of its beat. A bank takes one request a cycle:

1. The crossbar grants the insert-flagged request of a beat first, and
   otherwise the request of the lowest lane. Every other request to that bank
   in that beat is dropped and counted in the slice's ``CONFLICT_DROPS``.
2. The insert reads its bucket in the same cycle as the probes of its beat,
   and writes the new bucket three cycles later. In that cycle the bank does
   not serve a probe: the probe granted there (which belongs to the beat
   accepted three cycles after the insert's beat) is dropped and counted in
   ``INSERT_DROPS``.
3. A probe of a beat accepted one or two cycles after the insert's beat reads
   the bucket before the write and sees the old entries. A probe of a beat
   accepted four or more cycles after it sees the new bucket.

Hit selection. A slice reports at most one hit a cycle, that of the lowest
lane, and counts the others in its ``HIT_DROPS``. The top takes at most one
hit a cycle from the four slices, again the lowest lane, and counts the
others in ``HIT_DROPS`` of the top. A hit that is not dropped is called
accepted.

No stage stalls. A bank conflict and the two hit drops are the only ways in
which a probe's result is lost, and each is counted.


Candidates, verification and matches
------------------------------------

Every accepted hit leaves as a candidate record, except a folded hit (see
below). With ``rec_ready`` high, the candidate record of a beat's hit is
offered from the 11th rising edge after the edge on which the beat was
accepted, and is transferred on the 12th, which is the specification's limit
of 12 cycles from beat in to candidate out.

The verify cache holds the newest 64 KB of the stream, in 32-byte rows.
A hit is verifiable when ``64 <= d <= 61440``. Its candidate record gets one
of three states:

.. list-table::
   :header-rows: 1

   * - State
     - Value
     - When
   * - unverified
     - 0
     - The hit is not verifiable, verification is disabled (``CONTROL``), or
       the verify engine is busy with another distance.
   * - verifying
     - 1
     - The verify engine was free and starts on this hit. Match records with
       this candidate's id follow.
   * - ahead
     - 2
     - The engine runs a match of the same distance and has not yet compared
       this hit's window. A match record with this id may follow, if the
       engine restarts from the hit.

A hit is folded when the engine runs a match of the same distance and has
already compared the hit's whole window with a positive result. A folded hit
issues no record and is counted in ``FOLDED``.

The verify engine runs one match at a time. For a hit at p with source s and
distance d it does the following.

1. Window. It compares the 64 bytes from p-63 to p with those from s-63 to s.
   If any byte differs (a fingerprint collision), it issues a match record
   of length 0 with end reason *window*, with start position p-63, and is
   free again. This is counted in ``VERIFY_FAILS``.
2. Backward. It extends the match backward, byte by byte, while bytes
   ``p-63-i`` and ``s-63-i`` are equal, for at most 256 bytes (i from 1 to
   256), and never to a source byte that was accepted before the last core
   reset.
3. Forward. It extends the match forward from p+1 as the bytes arrive, while
   byte ``q`` equals byte ``q-d``.

A match ends at the first byte that differs (end reason *mismatch*), when
its length reaches 16,384 bytes (*length*), when no beat has been accepted
for ``IDLE_LIMIT`` cycles and the engine has compared every byte that has
arrived (*idle*), or when the engine falls more than 96 beats behind the
newest accepted beat (*lag*). At the limit the end is free by one cycle: a
match may go on after a pause of exactly ``IDLE_LIMIT`` cycles, and the beat
that ends a pause of ``IDLE_LIMIT`` or ``IDLE_LIMIT`` + 1 cycles may be
compared and included in the idle record. Behind is counted from the beat
of the first byte that the engine has not compared, and the end may come
one beat late. At *length* the engine issues the record and continues at
once with the next byte on the same distance, as a new record with the same
id and the continued flag set. At any other end it issues the
record and is free. A lag end can also come before the window has been
compared (a record of length 0 with end reason *lag* and start p-63) or
during the backward extension, when the delay line no longer holds the new
side.

While a match runs, the engine keeps up to eight hits of state *ahead*, in
the order of their positions. A kept hit is dropped once the engine has
compared its window, and a new *ahead* hit is not kept while eight are kept.
If the match ends at a mismatch at position m and a kept hit's window ends
after m, the engine restarts from the oldest such hit as from a new hit, and
the records of the restart carry that hit's id. The later kept hits stay
kept for the restarted match. At any other end the kept hits are dropped.
Every kept hit has its candidate record already, so no hit goes unreported.

The engine is always in one of seven states: free, three steps that set up
a match, comparing, ending a match (where it waits for room for its record)
and choosing a kept hit to restart from. In functional operation its 3-bit
state register never holds the eighth code, because a core reset sets it to
free and every transition names one of the seven states. The RTL's branch
for that code is therefore never reached by any input.

A hit of the running match's distance whose window ends at or before the
furthest byte that the engine has compared, but does not lie wholly in the
matched range, is issued as *unverified*. The matched range is that of the
running record, so after a *length* end a hit whose window begins before
the continued record's start is unverified.

Records are never lost to back-pressure. The candidate FIFO holds 24 records
and ``in_ready`` falls while fewer than 14 entries are free, which covers the
candidates of the beats still in flight. The match FIFO holds 8 records, and
the engine waits while it is full.

Example. A 4 KB block is sent at position 0 and again at position 8192, with
the bytes 8192+1100 to 8192+1107 changed. The first indexed window of the
copy ends at 8192+255 and gives a verifying candidate at distance 8192. The
match runs back to 8192 (start) and forward to 8192+1099, and ends with
reason *mismatch* at 8192+1100. The hits at 8192+1279 and later arrive
before the engine reaches them and are issued as *ahead* candidates. The
engine restarts from the oldest kept hit after the mismatch, the one at
8192+1279, extends it backward to 8192+1108, and the second match ends at
8192+4095 with reason *mismatch* (or *idle*, if the stream stops there).


Record formats
--------------

Unused bits are 0. Bit 127 is the most significant.

Candidate record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - kind, 4'b0001
   * - 123:122
     - state: 0 unverified, 1 verifying, 2 ahead
   * - 121:118
     - lane of the hit
   * - 111:96
     - id, the number of candidate records issued since the last core reset,
       modulo 2\ :sup:`16` (the first is 0)
   * - 95:56
     - position p of the probed window's last byte
   * - 31:0
     - location of the hit's entry

Match record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - kind, 4'b0010
   * - 123:121
     - end reason: 0 mismatch, 1 length, 2 idle, 3 window, 4 lag
   * - 120
     - continued: this record continues the previous one at the same
       distance
   * - 111:96
     - id of the candidate that the verification started from
   * - 95:56
     - start position, the first matching byte on the new side
   * - 55:40
     - distance d
   * - 15:0
     - length in bytes, 0 to 16,384

A match record covers the bytes from start to start + length - 1, and each of
them equals the byte d positions earlier.


Register map
------------

Registers are 32 bits wide. Addresses are byte addresses. A read of an
address that is not listed returns 0, and a write to it is ignored, but it is
acknowledged like any other access. Bits that the tables do not name read
0, and a write to them is ignored. Reset values are those after a core
reset.

Top registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 16'h0000
     - ``ID``
     - RO
     - 32'h4C52_4D10
     - Bits 7 to 0 give L.
   * - 16'h0004
     - ``CONTROL``
     - RW
     - 1
     - Bit 0: verification enabled. Clearing bit 0 makes later hits
       unverified. A running match goes on to its end, with restarts from
       hits that it already keeps.
   * - 16'h0008
     - ``IDLE_LIMIT``
     - RW
     - 64
     - Bits 15 to 0: idle cycles that end a match. 0 acts as 1.
   * - 16'h000C
     - ``STATUS``
     - RO
     - 0
     - Bit 0: the engine runs a match. Bit 1: a record waits in a record FIFO
       or in the output register.
   * - 16'h0010
     - ``START_BEAT_LO``
     - RW
     - 0
     - Bits 31 to 0 of the number of the next beat.
   * - 16'h0014
     - ``START_BEAT_HI``
     - RW
     - 0
     - Bits 3 to 0: bits 35 to 32 of the number of the next beat.
   * - 16'h0020
     - ``BEATS``
     - RW
     - 0
     - Beats accepted.
   * - 16'h0024
     - ``CANDIDATES``
     - RW
     - 0
     - Candidate records issued.
   * - 16'h0028
     - ``MATCHES``
     - RW
     - 0
     - Match records issued, of length 0 too.
   * - 16'h002C
     - ``MATCH_BYTES``
     - RW
     - 0
     - Sum of the lengths of the match records.
   * - 16'h0030
     - ``HIT_DROPS``
     - RW
     - 0
     - Hits dropped by the top's hit selection.
   * - 16'h0034
     - ``FOLDED``
     - RW
     - 0
     - Hits folded into a running match.
   * - 16'h0038
     - ``VERIFY_FAILS``
     - RW
     - 0
     - Match records with end reason *window*.

``START_BEAT_LO`` and ``START_BEAT_HI`` read the number of the next beat. A
write to them takes effect only while no beat has been accepted since the
last core reset, and is ignored afterwards. A write that takes effect in the
cycle in which the first beat after a reset is accepted still counts, and
that beat gets the written number.

Slice registers, at ``16'h1000 + 16'h0100 * s`` plus the offset, for slice s
from 0 to 3:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 8'h00
     - ``SLICE_ID``
     - RO
     - s
     - The slice's number.
   * - 8'h04
     - ``PROBES``
     - RW
     - 0
     - Probes that selected this slice, the inserts and the dropped ones
       too.
   * - 8'h08
     - ``INSERTS``
     - RW
     - 0
     - Buckets written by inserts.
   * - 8'h0C
     - ``CONFLICT_DROPS``
     - RW
     - 0
     - Requests dropped by the crossbar.
   * - 8'h10
     - ``INSERT_DROPS``
     - RW
     - 0
     - Probes dropped for an insert's write.
   * - 8'h14
     - ``HITS``
     - RW
     - 0
     - Probes that hit in this slice's banks.
   * - 8'h18
     - ``HIT_DROPS``
     - RW
     - 0
     - Hits dropped by the slice's hit selection.

Every counter is 32 bits and wraps. A counter adds an event at most three
cycles after the event, and ``HITS`` and ``HIT_DROPS`` of a slice count a
probe at most once. The sum of the four slices' ``PROBES`` is the number of complete
windows.


When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lanes of one beat select one bank
     - The insert-flagged lane wins, else the lower lane. The other is
       dropped and counted in ``CONFLICT_DROPS``.
   * - An insert-flagged request and a probe of the same beat, one bank
     - The insert wins and the probe is dropped as above.
   * - The pending insert and a probe, one bank, one cycle
     - The insert is written and the probe is dropped, counted in
       ``INSERT_DROPS``.
   * - A probe reads a bucket before its insert is written
     - The probe sees the old entries (beats one or two cycles after the
       insert's beat).
   * - Verify-cache read and write
     - Rows are written in even cycles and read in odd cycles, so a read and
       a write never meet on one macro.
   * - Delay-line read and write of one beat
     - The delay line has separate read and write ports. A beat is read only
       after it has been written.
   * - A register write and a counter update, one cycle
     - The write wins. The event that the counter adds in that cycle is not
       counted.
   * - A register read and a counter update, one cycle
     - The read returns the value before the update.
   * - Two hits of one bucket
     - The newer entry, by age, is reported.
   * - A candidate record and a match record both waiting
     - The candidate record leaves first.


Resets of one domain
--------------------

A core reset alone (``rst_n``) clears the pipeline, the beat number, the
counters, the configuration registers and the record FIFOs, and starts the
index sweep. Records in the FIFO are lost. The contents of the verify cache
and the delay line are not cleared, but no later match reads data from before
the reset. The register port is not reset. An access that the core has seen
waits until the sweep ends and is then performed, after the reset has cleared
the registers, so a write made that way survives.

A register-port reset alone (``reg_rst_n``) clears the handshake of both
domains and leaves every core register as it is. An access whose request the
core has seen is still performed exactly once, but it gets no acknowledge.
An access that the core had not seen is not performed. The port takes no new
request until the access in progress has been performed.

If both resets are asserted together, an access in progress is dropped.

The outcomes at each phase of an access:

.. list-table::
   :header-rows: 1

   * - Reset
     - Phase of the access
     - Outcome
   * - ``rst_n``
     - ``reg_req`` high, not yet seen by the core
     - Performed after the sweep, then acknowledged.
   * - ``rst_n``
     - Seen, not yet performed
     - Performed after the sweep, then acknowledged.
   * - ``rst_n``
     - Performed, ``reg_ack`` high or rising
     - Not repeated. ``reg_ack`` and ``reg_rdata`` stay as they are. A
       write was made before the reset, which then cleared it.
   * - ``rst_n``
     - ``reg_req`` low, ``reg_ack`` still high
     - ``reg_ack`` falls as usual.
   * - ``reg_rst_n``
     - ``reg_req`` high, not yet seen by the core
     - Not performed, no acknowledge.
   * - ``reg_rst_n``
     - Seen, not yet performed
     - Performed once, no acknowledge.
   * - ``reg_rst_n``
     - Performed, ``reg_ack`` high
     - ``reg_ack`` falls at once. Not repeated.
   * - ``reg_rst_n``
     - ``reg_req`` low, ``reg_ack`` still high
     - ``reg_ack`` falls at once.

After either reset ends, an access that starts in the first cycle in which
the port is ready is performed and acknowledged normally. An access made
while the core is in reset or sweeping waits and is performed when the sweep
ends.


ECO revision
------------

The block is delivered in two revisions that differ only in how a bank
arbiter orders the pending insert against probes. Ports, the register map,
the pipeline and every other rule above are the same in both. The base
revision is the one described above. In the ECO revision a probe wins
against the pending insert unless the insert has already waited two cycles.

The insert's beat is accepted in cycle 0, its bucket is read in cycle 7 and
the new bucket is ready to be written in cycle 10, as in the base revision.
From then on the insert keeps a wait count w, which is 0 in cycle 10. In each
cycle, the bank of the pending insert does the following.

1. If no probe is granted to that bank in this cycle, the insert is written.
2. If a probe is granted to that bank and w is 0 or 1, the probe is served
   and reads the bucket, and the insert waits one more cycle.
3. If a probe is granted to that bank and w is 2, the insert is written, and
   the probe is dropped and counted in ``INSERT_DROPS``.

The insert is therefore written in cycle 10, 11 or 12, never later, and
``INSERTS`` counts every insert once in both revisions. In the ECO revision
the count is taken in the cycle after the write, within the three cycles
that every counter is allowed. Only the probe in
cycle 12, of the beat accepted five cycles after the insert's beat, can be
dropped. The probe in cycle 10 + k belongs to the beat accepted 3 + k cycles
after the insert's beat. Probes to other banks are never affected.

.. list-table::
   :header-rows: 1

   * - Probes to the insert's bank in cycles 10, 11, 12
     - Insert written in
     - Probes that see the old bucket
     - Probe dropped
   * - none in cycle 10
     - cycle 10
     - none of these
     - none
   * - cycle 10 only
     - cycle 11
     - cycle 10
     - none
   * - cycles 10 and 11, none in 12
     - cycle 12
     - cycles 10 and 11
     - none
   * - cycles 10, 11 and 12
     - cycle 12
     - cycles 10 and 11
     - cycle 12, in ``INSERT_DROPS``

A probe after the write sees the new bucket. In the base revision the same
cases give a write in cycle 10 and a dropped probe whenever one is granted in
cycle 10. In the ECO revision a probe sees the old bucket for up to five
beats after the insert's beat, where the base revision allows two. Inserts of
one slice come at least 16 beats apart, so one wait count is enough, and the
sweep after a core reset ends before any insert.

The revision is chosen by the netlist that is built, not by a register, and
nothing at the ports shows which one is in place. Both revisions give
identical results on a stream in which no probe reaches the bank of a pending
insert in cycle 10.


Slice ports
-----------

The slice is placed four times. Its ports are timed to ``clk`` alone, and
every input is registered at the slice's pin edge and every output comes
from a register, except ``clk``, ``rst_n``, the test inputs and
``slice_id``. Lane j of the block is computed by slice ``j / 4``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock. Reset, already synchronous to ``clk``.
   * - ``slice_id[1:0]``
     - in
     - The slice's number, tied at the top.
   * - ``beat_valid``, ``beat_data[127:0]``
     - in
     - The accepted beat, one cycle after acceptance.
   * - ``own_valid``, ``own_fp[167:0]``
     - out
     - Fingerprint bits 41 to 0 of the slice's lanes, lane ``4s+m`` in bits
       ``42m+41`` to ``42m``.
   * - ``all_valid``, ``all_fp[671:0]``, ``all_insert[15:0]``,
       ``all_location[31:0]``
     - in
     - All L fingerprints (lane j in bits ``42j+41`` to ``42j``), the
       insert flags and the insert's location.
   * - ``hit_valid``, ``hit_lane[3:0]``, ``hit_location[31:0]``
     - out
     - The slice's selected hit.
   * - ``csr_valid``, ``csr_write``, ``csr_addr[7:0]``,
       ``csr_wdata[31:0]``
     - in
     - Register bus request, held until ``csr_ready``.
   * - ``csr_ready``, ``csr_rdata[31:0]``
     - out
     - High for one cycle when the access is done, with read data.
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     - Test.
   * - ``scan_out[7:0]``
     - out
     - Test.

The top raises ``csr_valid`` with the other request fields and holds them
until the edge on which it sees ``csr_ready`` high. The timing of an access
is given under `Slice registers`_.


Slice behaviour
---------------

Times at the slice are counted in rising edges of ``clk``. An input is taken
on the edge that samples it, and an output given on edge e changes just after
e, so that the next edge samples it. In the pipeline of the plan the slice
takes a beat on edge 1, gives its fingerprints on edge 2, takes all
fingerprints back on edge 4 and gives a hit on edge 9. The rules below are
for L = 16, the only value delivered.

Fingerprints
~~~~~~~~~~~~

Every edge that takes ``beat_valid`` high advances the slice's four lanes by
the beat on ``beat_data``. Lane m of slice s is lane j = 4s + m of the block,
and its window ends at byte j of the beat. On the next edge the slice raises
``own_valid`` for one cycle and gives bits 41 to 0 of the four fingerprints on
``own_fp``, which keeps them until the next beat. The lanes take every byte
before the first beat after a core reset as zero, so the fingerprint of a
window that is not yet complete is defined too, and ``own_fp`` is 0 after the
reset. ``beat_data`` is ignored while ``beat_valid`` is low.

Example: after a reset, slice 2 takes a beat whose byte 8 is 8'h01 and whose
other bytes are zero. Lane 8, in bits 41 to 0 of ``own_fp``, gives 1, and
lane 9 gives 42'h100, the residue of x\ :sup:`8`.

Requests
~~~~~~~~

An exchange cycle is an edge that takes ``all_valid`` high. The slice numbers
them from 0 after each core reset, and in exchange cycle k lane j holds a
complete window when 16k + j >= 63. So the first three exchange cycles after
a reset hold none, and the fourth holds lane 15 alone, whose window ends at
the 64th byte. A lane requests when its window is complete and its slice
field (``fp[1:0]``) equals ``slice_id``. The request goes to the bank of its
bank field and is counted in ``PROBES``. Every other lane is ignored, and so
are ``all_fp``, ``all_insert`` and ``all_location`` while ``all_valid`` is
low.

``all_insert[j]`` flags lane j for insertion, with ``all_location`` as the
location of its new entry. Any lane may carry the flag, which takes effect
only where the lane requests. At most one lane may be flagged in an exchange
cycle, and two flagged cycles must be at least 16 cycles apart. The top flags
lane 15 in one beat of 16.

Each bank takes at most one request of an exchange cycle: the flagged lane if
it requests that bank, and otherwise the lowest lane. The other requests to
that bank in that cycle are dropped and counted in ``CONFLICT_DROPS``. A
granted request taken on edge t reads its bucket on edge t+3, and it is a
probe whether it is flagged or not. A flagged request then becomes the
slice's pending insert, whose new bucket is built from that read as section
`Index`_ states.

Pending insert
~~~~~~~~~~~~~~

The rules of bank arbitration (section `Index`_), `When requests meet`_ and
`ECO revision`_ hold at the slice with every beat counted by its exchange
cycle, which the top gives four edges after the beat was accepted. For an
insert taken on edge t, a request to the insert's bank taken on edge t + d
meets it as follows in the base revision.

.. list-table::
   :header-rows: 1

   * - Request to the insert's bank
     - Outcome
   * - Taken on t, with the insert
     - Dropped by the crossbar, counted in ``CONFLICT_DROPS``.
   * - Taken on t+1 or t+2
     - Reads the old bucket.
   * - Taken on t+3
     - Dropped and counted in ``INSERT_DROPS``. The insert is written on
       edge t+6.
   * - Taken on t+4 or later
     - Reads the new bucket.

In the ECO revision, cycles 10, 11 and 12 of the insert are edges t+6, t+7
and t+8, and the probes in them are the requests to its bank taken on t+3,
t+4 and t+5. The table under `ECO revision`_ then gives the write edge, the
probes that read the old bucket and the probe that is dropped.

Hits
~~~~

A probe taken on edge t hits when an entry of its bucket has a non-zero age
and the probe's tag. Every probe of an exchange cycle reports on edge t+5,
where the slice raises ``hit_valid`` for one cycle and gives on ``hit_lane``
the lowest lane that hit and on ``hit_location`` that entry's location (the
newer entry if both hit). Each other hit of the cycle is counted in
``HIT_DROPS``, and ``HITS`` counts every probe that hit. While ``rst_n`` is
high, ``hit_lane`` and ``hit_location`` change only on an edge that raises
``hit_valid``.

Slice registers
~~~~~~~~~~~~~~~

The slice holds the registers at offsets 8'h00 to 8'h18 of the register map.
Bits 1 and 0 of ``csr_addr`` are ignored. Any other address reads as 0 and
ignores a write. A write to ``SLICE_ID`` is ignored too.

An access whose ``csr_valid`` is first taken on edge c is performed on edge
c+1, which raises ``csr_ready`` for one cycle. A read gives on ``csr_rdata``
the value that the register held after edge c, before its update on edge c+1.
A write gives the register its new value on edge c+1, in place of the
update on that edge. For a write, ``csr_rdata`` gives the value that the
write replaced. While ``rst_n`` is high, ``csr_rdata`` keeps its value until
the next access. The slice takes no access on edges c+1 and c+2, and a request taken on edge c+3
is a new access, so an access can follow every three cycles.

A counter includes an event from the edge in this table, where t is the edge
that took the request's exchange cycle.

.. list-table::
   :header-rows: 1

   * - Counter
     - Event
     - Included from edge
   * - ``PROBES``
     - A request
     - t+4
   * - ``CONFLICT_DROPS``
     - A request dropped by the crossbar
     - t+4
   * - ``INSERTS``
     - The write of an insert
     - The write edge t+6, or in the ECO revision the edge after the write
       (t+7 to t+9)
   * - ``INSERT_DROPS``
     - A probe dropped for the pending insert
     - t+3, the write edge
   * - ``HITS``
     - A probe that hit
     - t+7
   * - ``HIT_DROPS``
     - A hit that is not given at the hit port
     - t+7

Core reset and index sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is taken like the other inputs, and one edge with it low is
enough. That edge clears the counters, the lanes, the exchange count, every
request and hit in flight, the pending insert and the register request. From
that edge ``own_valid``, ``hit_valid`` and ``csr_ready`` are low and
``own_fp`` is 0. A pending insert is not written, and no request taken
before the reset gives a hit or a counter event after it. ``slice_id`` may
change only while ``rst_n`` is low.

Let r be the first edge that takes ``rst_n`` high. The index sweep writes
empty buckets to one address of all 16 banks an edge, address a on edge
r+1+a, and ends with address 255 on edge r+256. Nothing that the index held
before the reset survives it. The sweep gives no hit and no counter event.
The lanes and the register bus work from edge r. A beat taken on r gives
``own_valid`` on r+1, and an access taken on r is performed on r+1, as a new
access even if the top held it through the reset. The first three exchange
cycles after the reset request nothing and may come at any time, but the
fourth, the first with a complete window, must be taken on edge r+254 or
later, so that its reads on r+257 follow the sweep.
