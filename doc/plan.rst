Neligh-LRM plan
===============

Neligh-LRM is the long-range match engine of a deduplicating storage
controller. It takes a byte stream of 16-byte beats at one beat a cycle (22.4
GB/s at 1.4 GHz), computes a 64-bit Rabin fingerprint of the 64-byte window
that ends at each byte offset, and probes an index of earlier windows with
each fingerprint. One window in 256 bytes is also inserted into the index. A
hit whose source is still in the verify cache is compared byte by byte and
extended, and leaves as a verified match. Any other hit leaves as an
unverified candidate. Because one window in 256 bytes is indexed, a repeat of
320 bytes or more always contains an indexed window and is found unless its
probe loses a bank conflict.

The block is built in ASAP7 as a hierarchy of two levels. ``lrm_slice`` is
hardened once and placed four times. ``lrm_top`` holds the four slices, ten
SRAM macros and about 22,000 cells of logic (43,000 once routed). The RTL is
SystemVerilog, one module per file, with SRAMs, clock gates and synchronizers
behind wrappers (``lrm_sram_index``, ``lrm_sram_cache``, ``lrm_sram_delay``,
``lrm_clock_gate``, ``lrm_sync`` and ``lrm_reset_sync``).

What is seen at the ports, the register map, the record formats and the index
and verify rules are given in the Neligh-LRM interface, and this plan names
the section where a rule is needed.


Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Name
     - Value
     - Notes
   * - ``LANES`` (L)
     - 16
     - Fingerprints per cycle over the whole block, L/4 in each slice. The
       specification accepts 8 to 16. The block is delivered at 16 only. The
       slice RTL is written in terms of L, but the top's insert and position
       logic assume 16 lanes, and nothing at L = 8 is built or tested (see
       `Planned size`_).
   * - ``SLICES``
     - 4
     - Slice s computes lanes 4s to 4s+3 and holds a quarter of the index.
   * - ``FP_BITS``
     - 42
     - Fingerprint bits that leave a slice. The lane keeps all 64.
   * - ``TAG_BITS``, ``LOCATION_BITS``
     - 28, 32
     - Fields of an index entry, with a 4-bit age.
   * - ``BEAT_BITS``, ``POSITION_BITS``
     - 36, 40
     - Beat number and stream position.
   * - ``FP_POLY``
     - ``64'h9E37_79B9_7F4A_7C23``
     - The field polynomial without its x\ :sup:`64` term.

All of these are in the package ``lrm_pkg``. The polynomial, the bit order of
the fingerprint and the index fields are given in the Fingerprint and Index
sections of the Neligh-LRM interface.


Units
-----

The slice, hardest unit first:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - What it does
   * - ``lrm_slice_master``
     - One arbiter per bank. In each cycle it gives each SRAM either the
       waiting request of its bank or the pending insert, and counts the probe
       that an insert displaces. It selects the raw bucket of an insert from
       the bank that read it, builds the new bucket and holds it as the one
       pending insert of the slice. After a core reset it clears the 16
       banks. The ECO changes this unit alone.
   * - ``lrm_crossbar``
     - Takes the L exchanged fingerprints, keeps those that select this slice,
       and grants each bank one of them (the insert-flagged request first,
       then the lowest lane). The grant is registered in the band and the
       winning request is routed to the request register of the bank in the
       next cycle. Losers are dropped and counted.
   * - ``lrm_fp_lane``
     - The rolling fingerprint of one lane, a one-cycle loop (see `Fingerprint
       lanes`_). Four in each slice.
   * - ``lrm_beat_history``
     - The beat register at the pin edge and the earlier beats that the lanes
       need for their leaving bytes.
   * - ``lrm_bank``
     - The SRAM wrapper of one bank, the request register, the lookup
       register, the tag compare of both entries, the hit register and the
       raw bucket of an insert. Sixteen in each slice.
   * - ``lrm_hit_select``
     - Picks one hit a cycle from the 16 banks for the hit port, the lowest
       lane first, and counts the rest.
   * - ``lrm_slice_csr``
     - Registers and counters of the slice, on the register bus from the top.

The top:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - What it does
   * - ``lrm_verify``
     - The verify engine. It compares the 64-byte window of a hit with its
       source, extends the match backward and then forward at stream rate,
       keeps the hits that arrive ahead of it on its distance, and issues
       match records (see `Verify and extend`_).
   * - ``lrm_candidate``
     - Takes at most one hit a cycle from the four slices, works out its
       position and distance, and issues its candidate record with the state
       that depends on the progress of the verify engine. A hit that the
       engine has already covered is folded and issues no record.
   * - ``lrm_exchange``
     - Collects the slices' fingerprints, adds the insert flag and location,
       and sends all L fingerprints to the four slices.
   * - ``lrm_insert_gen``
     - Marks the lane whose position is 255 mod 256 for insertion and supplies
       its location.
   * - ``lrm_ingress``
     - The input register and ``in_ready``, beat numbering, the fan-out of
       each beat to the slices, and the writes of the delay line and the
       verify cache.
   * - ``lrm_record``
     - The candidate and match FIFOs and the record stream.
   * - ``lrm_regs``
     - The register port and its crossing into ``clk``, the registers and
       counters of the top, and the register bus to the slices.


Pipeline
--------

The table gives the register that captures each stage at L = 16. Cycle 0 is
the edge on which a beat is accepted.

.. list-table::
   :header-rows: 1
   :widths: 8 10 56 26

   * - Cycle
     - Level
     - Register
     - Unit
   * - 0
     - top
     - Input register at the south edge
     - ``lrm_ingress``
   * - 1
     - slice
     - Beat register at the pin edge
     - ``lrm_beat_history``
   * - 2
     - slice
     - Fingerprint register, the one-cycle loop
     - ``lrm_fp_lane``
   * - 3
     - top
     - Exchange register, with the insert flag
     - ``lrm_exchange``
   * - 4
     - slice
     - Exchange register at the pin edge
     - ``lrm_crossbar``
   * - 5
     - slice
     - Grant register in the band (which lane won each bank)
     - ``lrm_crossbar``
   * - 6
     - slice
     - Bank request register in the channel of its bank
     - ``lrm_bank``
   * - 7
     - slice
     - SRAM, which takes its address from the request register
     - ``lrm_slice_master``
   * - 8
     - slice
     - Hit register in the channel, and the raw bucket of an insert
     - ``lrm_bank``
   * - 9
     - slice
     - Slice hit port register, and the built bucket as the pending insert
     - ``lrm_hit_select``, ``lrm_slice_master``
   * - 10
     - top
     - Candidate register
     - ``lrm_candidate``
   * - 11
     - top
     - Record output register (``rec_valid``)
     - ``lrm_record``

So a candidate record is offered from edge 11 after its beat, one cycle inside
the specification's limit of 12. The crossbar takes two stages because a
16-way priority and a 16:1 mux of 42 bits, followed by up to 240 um of wire,
do not close in one cycle without SLVT cells.

No stage stalls. The result of a probe is lost only to a bank conflict, to the
write of an insert, or to one of the two hit selections, and each of these is
counted (the Index section of the Neligh-LRM interface).

An insert-flagged request reads its bucket at cycle 7 like any probe. The raw
bucket is registered at cycle 8 and the built bucket at cycle 9, and in the
base revision the write follows at cycle 10, when the pending insert takes its
bank. The probe that sits in the request register of that bank at cycle 10
(from the beat accepted three cycles after the beat of the insert) is dropped.
The ECO lets that probe win unless the insert has already waited two cycles.
In the ECO revision the write therefore lands at cycle 12 at the latest. With
one insert in 16 beats, one pending insert a slice is enough in both
revisions.

Each accepted hit that is not folded leaves as a candidate record at cycle 11,
including the hits that go to the verify engine. Match records follow when
each match ends, and they wait behind candidate records (the Record stream
section of the interface). While ``rec_ready`` is low the FIFOs fill and
``in_ready`` falls, so no record is lost to back-pressure.


Fingerprint lanes
-----------------

Lane j of the block gives, for each beat b, the fingerprint of the window that
ends at p = 16b + j. From one beat to the next the window moves by 16 bytes,
and the lane updates its 64-bit state as

``fp(t) = M fp(t-1) xor A e(t) xor B l(t)``

where all terms are over GF(2) and reduced modulo the P(x) of the interface.

* M multiplies by x\ :sup:`128` mod P(x), which moves the weights of the old
  window on by 16 bytes.
* ``e(t)`` holds the 16 entering bytes p-15 to p, and A weights byte p-i
  by x\ :sup:`8i` (i from 0 to 15).
* ``l(t)`` holds the 16 leaving bytes p-79 to p-64, and B weights byte p-i
  by x\ :sup:`8i` (i from 64 to 79). These are the weights that M has
  given them, and since addition in GF(2) is XOR, adding their terms again
  removes them from the window.

For lane j the entering bytes come from beats b and b-1, and the leaving bytes
from beats b-4 and b-5. ``lrm_beat_history`` holds those beats. M, A and B are
computed from ``FP_POLY`` at elaboration rather than typed in. The state and
the history are cleared by a core reset. Since a zero byte adds nothing, the
rolling state then equals the fingerprint of each window that the Fingerprint
section of the interface calls complete. The lanes and the history are
clock-gated on ``beat_valid`` and move only when a beat arrives.

We can count the matrices from the polynomial. M has 2,098 ones, A has 2,137
and B has 4,031, about 8,200 XOR2 for a lane before synthesis shares any
terms. Each bit of ``M fp(t-1)`` is the XOR of at most 40 state bits (33 on
average). The loop from the state register back to itself is therefore a tree
of six XOR2 levels, plus one where the byte terms join. The byte terms are the
XOR of at most 108 bits, seven levels, and start at the beat register.

The loop cannot be pipelined. ``fp(t)`` needs ``fp(t-1)``, which is made in
the cycle before, and a new beat arrives in each cycle. A register inside the
loop would deliver ``fp(t-1)`` one cycle late, and the recurrence would no
longer hold. A two-cycle form (``fp(t)`` from ``fp(t-2)`` through M squared,
with two interleaved states) is possible in principle but adds another 64 by
64 product to each lane. We close the loop in one cycle instead and keep it
short. The byte terms do not depend on the state. If the path from the beat
register proves long, they can be registered one cycle earlier, at the cost of
one cycle of candidate latency (12, on the limit).


Index and bank arbitration
--------------------------

The index has 4 slices of 16 banks, each bank a 256 by 128 SRAM of buckets
with two 64-bit entries. Fields of the fingerprint pick the slice, the bank
and the bucket, and the rest of its 42 bits is the tag. The fields, the entry
format, replacement and ages are given in the Index section of the Neligh-LRM
interface.

The 16 fingerprints of a beat reach all four slices at cycle 4. In each slice
the crossbar keeps the ones whose slice field matches, decodes their bank
fields and grants each bank one request in the order that the Index section
gives. The insert-flagged request comes first so that an indexed window is
written even when all lanes fall into one bank, as they do in a run of one
byte value. On random data 16 fingerprints spread over 64 banks leave on
average 14.3 banks busy, and about 11% of probes are dropped. A repeat of 320
bytes or more holds at least one indexed window, and a longer repeat gives
more chances for one of its probes to win.

The arbiter of each bank drives the SRAM from the request register at cycle 7.
Both entries of the bucket are compared in the channel, and the hit register
holds the lane and the location of the entry that hit. The 16 banks' hits meet
in ``lrm_hit_select``, which passes one a cycle to the hit port. The top takes
one hit a cycle from the four slices. The order of these selections and the
counters are given in the Index section and the When requests meet section of
the interface.


Verify and extend
-----------------

The verify engine in ``lrm_verify`` runs one match at a time. It reads the new
side of a comparison from the delay line, which holds the newest 128 beats,
and the source side from the verify cache, which holds the newest 64 KB in
32-byte rows. The states of candidate records, the ends of a match, the kept
hits and the restart rule are given in the Candidates, verification and
matches section of the Neligh-LRM interface.

The source side is aligned to cache rows. An indexed window ends at
``s = 256*location+255``, and its source window covers bytes
``256*location+192`` to ``256*location+255``, which are rows
``8*location+6`` and ``8*location+7``. The backward reach of 256 bytes is
rows ``8*location-2`` to ``8*location+5``, and forward extension carries on
from row ``8*location+8``. A comparison therefore does not split a source
row. The new side is not aligned, because a hit can come from any lane. For a
source row, the new-side bytes lie d bytes later and span two or three beats.
The engine keeps the previous beat and shifts the new side by d mod 16 bytes
before a 32-byte compare. The first differing byte comes from a priority
encoder over the 32 equality bits.

The engine works in slots of two cycles. In each slot it reads one source row
from the cache and two beats from the delay line (one read a cycle), and
compares 32 bytes, which is the stream rate of 16 bytes a cycle. Because the
cache macros have one port, the ingress writes a packed row (beats 2k and
2k+1) in even cycles and the engine reads in odd cycles. A write and a read
then do not meet on one macro. The window takes two slots and the backward
reach at most eight more.

Take the example of the Candidates, verification and matches section, a 4 KB
block sent at position 0 and again at 8192. The first indexed window of the
copy ends at 8192 + 255 and its entry has location 0. The engine compares
source rows 6 and 7 against the new bytes 8192 + 192 to 8192 + 255. Going
backward it reads rows 5 down to 0 and stops at position 0, the first byte
accepted after reset. The match therefore starts at 8192. It then reads row 8
onward as the new beats arrive.

The limits fit together as follows. The delay line holds 128 beats. At the lag
limit of the interface (96 beats) the engine may still need 20 beats for a
window and its backward reach and one beat for alignment, 117 beats in all. On
the source side the oldest byte read lies at most 61,440 + 319 + 1,536 + 32 =
63,327 bytes behind the newest byte (distance, window and reach, lag, and one
row), within the 65,536 bytes of the cache. The lower bound of 64 bytes on a
verifiable distance also means that a source row has been written before the
engine reads it.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 18 13 7 12 36

   * - Use
     - Macro
     - Size (um)
     - Count
     - Level
     - Organisation
   * - Index banks
     - ``fakeram_256x128``
     - 16.72 x 84
     - 64
     - slice, 16 each
     - One bucket of two 64-bit entries per word. Instance
       ``gen_bank[N].u_bank.u_sram.u_ram``.
   * - Verify cache
     - ``fakeram7_256x256``
     - 33.25 x 84
     - 8
     - top
     - 64 KB in 32-byte rows. Row k is in macro k mod 8 at word (k / 8) mod
       256. Instances ``gen_cache[N].u_cache.u_ram``.
   * - Delay line
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 2
     - top
     - 1R1W, side by side, 128 beats of 128 bits. Beat b is at word b mod 128.
       Instances ``u_delay.gen_half[N].u_ram``.

The two fakerams have a single port. The regfile has separate read and write
ports and a bit mask, and the model shipped with the kit has the wrong ports.
The project writes its own model for it in ``models/``. All three macros have
typical Liberty views only. Sign-off derates them by 10%, and figures that
rest on them are estimates. The read takes 218 ps from the clock in the
typical view, and each input has a 50 ps setup and a 50 ps hold requirement.

After a core reset the slice master clears the index banks in a sweep of 256
cycles, writing zero words, and ``in_ready`` stays low until the sweep has
ended. The verify cache and the delay line are not cleared. Instead the engine
never reads data from before the last core reset (see `Verify and extend`_).


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Clock
     - ``func``
     - ``shift``
     - Reaches
   * - ``clk``
     - 714 ps
     - 10 ns
     - All datapath registers at both levels and all SRAMs.
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - The register port's half of the handshake only.

At each level the clock tree serves ``clk`` from the clock pin of that level.
The SRAM clock pins are taken from an earlier point of the tree than the bank
registers, by about the hold requirement of the SRAM. That skew takes setup
time from the paths into the SRAMs, which can spare it, and gives it to the
read path, and it removes most of the hold buffers. The tree of the top must
bring its registers to the slices' internal insertion delay within about 30
ps, so that the one-cycle paths between the levels see no large skew. The
project's flat timing run across both levels decides this.

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port domain.
Each is asserted asynchronously at its pin, synchronized to its clock by
``lrm_reset_sync`` and then used synchronously, because the ASAP7 scan flops
have no reset pin. The synchronizer flops themselves are non-scan flops with
an asynchronous reset. The top distributes the synchronized core reset to the
four slices through a register, which lets the top and the slices leave reset
in the same cycle. ``in_ready``, ``rec_valid`` and ``reg_ack`` are forced low
by the raw reset pin of the logic behind them, so no transfer is taken on the
edge that starts a reset.

The register handshake crosses between ``reg_clk`` and ``clk`` as a four-phase
request and acknowledge through two-flop synchronizers (``lrm_sync``), with
address, data and write enable held stable by the host while the request is
high. The core half of the handshake is reset only by ``reg_rst_n`` brought
into ``clk``. An access that the core has seen is copied into core registers
and completes even if ``reg_rst_n`` arrives, and the port takes no new request
until it has. What each reset does at each phase of an access is given in the
Resets of one domain section of the Neligh-LRM interface. The crossings and
the reset paths carry bounded delays in the constraints, each with its written
reason.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation, ``clk`` at 714 ps and ``reg_clk`` at 10 ns.
   * - ``shift``
     - 1
     - 1
     - Scan shift with both clocks at 10 ns. ``test_mode`` bypasses the reset
       synchronizers.


Ports
-----

The Neligh-LRM interface has the port tables and the pin order. In outline,
the top has these interfaces:

.. list-table::
   :header-rows: 1
   :widths: 18 36 10 36

   * - Interface
     - Ports
     - Edge
     - Budget in ``func``
   * - Core
     - ``clk``, ``rst_n``
     - south
     - (middle of the edge)
   * - Data stream
     - ``in_valid``, ``in_data[127:0]``, ``in_ready``
     - south
     - 290 ps both ways
   * - Record stream
     - ``rec_ready``, ``rec_valid``, ``rec_data[127:0]``
     - south
     - 320 ps both ways
   * - Register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,
       ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - north
     - 5 ns each way, against ``reg_clk``
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[47:0]``, ``scan_out[47:0]``
     - north
     - In ``shift`` only

That is 262 pins on the south edge and 183 on the north edge. ``in_ready`` and
``rec_ready`` are held to the budget of their stream.

The ports of the slice fall into these groups (the Slice ports section of the
interface):

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Group
     - In
     - Out
     - Notes
   * - Clock and reset
     - 2
     -
     - ``rst_n`` already synchronous to ``clk``
   * - Identity
     - 2
     -
     - ``slice_id``, tied at the top
   * - Beat
     - 129
     -
     - From the input register
   * - Own fingerprints
     -
     - 169
     - To the exchange
   * - All fingerprints
     - 721
     -
     - From the exchange, with insert flags and location
   * - Hit
     -
     - 37
     - To the candidate register
   * - Register bus
     - 42
     - 33
     - From and to ``lrm_regs``
   * - Test
     - 10
     - 8
     - Eight chains
   * - Total
     - 906
     - 247
     - 1,153 pins

Each slice input except the clock, reset, identity and test pins is registered
at the pin edge, and each output comes from a register. No position crosses
the slice boundary, because the position of a hit follows from the fixed
latency.


Floorplan
---------

The die
~~~~~~~

The die is a 1.5:1 rectangle of 663 x 442 um, first estimated from the slices
and the spine as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Direction
     - Contents
     - Sum
   * - Across
     - Two slices of 266 um, a spine of 120 um, margins of 5.5 um
     - 2 x 266 + 120 + 2 x 5.5 = 663 um
   * - Up
     - Two slices of 206 um, a channel of 12 um, margins of 9 um
     - 2 x 206 + 12 + 2 x 9 = 442 um

The contents come to 652 x 424 um, and the margins take up the rest so that
the ratio is 1.5 (663 / 442). The four slices sit in the corners. The east
slices are placed R0 and the west slices MY, so that the pin edge of each
slice (its west edge) faces the spine. The gap between the north and the south
slice on each side is a routing channel of 12 um, the specification's limit.
The spine between the west and east pairs is not a channel. It runs from the
south edge to the north edge and is the placement region of the top.

::

              north: register port, test ports
     +-------------+-------+----------+-------+-------------+
     |             |       | register |       |             |
     |  NW slice   |       |   port   |       |  NE slice   |
     |  MY  pins > |       +----------+       | < pins  R0  |
     |             |       |          |       |             |
     +-------------+ logic |  verify  | logic +-------------+
     |   channel   |       |  cache,  |       |   channel   |
     +-------------+       |  2 x 4   |       +-------------+
     |             |       |  macros  |       |             |
     |  SW slice   |       +----------+       |  SE slice   |
     |  MY  pins > | ingress, delay line,     | < pins  R0  |
     |             | verify engine, record    |             |
     +-------------+--------------------------+-------------+
              south: data stream, record stream

The slice
~~~~~~~~~

A slice is about 266 x 206 um. Its floorplan follows from the banks.

* Along the pin edge, a strip about 52 um wide and the full slice height holds
  the pins, the lanes, the beat history and the front of the crossbar (the
  exchange register of the slice and the bank decode).
* The 16 banks fill the rest in two rows of eight, north and south, with a
  band about 38 um tall between them (84 + 38 + 84 = 206 um).
* In each row the banks form four facing pairs, the left one MY and the right
  one R0. The fakeram pins sit on the left edge of the macro on M4, and with
  these orientations the pins of a pair face a channel of about 20 um. Four
  pairs take 4 x (2 x 16.72 + 20) = 213.8 um, and with the strip the slice is
  266 um wide.
* The bank logic of each pair (request register, arbiter, tag compare, hit
  register and the SRAMs' hold buffers) is placed in its channel and opens
  onto the band.
* The band holds the grant registers and request muxes of the crossbar, the
  slice master and the hit select.

::

     west (pin edge)                                           east
     +--------+---------------------------------------------------+
     |        | MY |ch| R0 | MY |ch| R0 | MY |ch| R0 | MY |ch| R0 |  84 um
     | strip  +---------------------------------------------------+
     | 52 um  |                        band                       |  38 um
     |        +---------------------------------------------------+
     |        | MY |ch| R0 | MY |ch| R0 | MY |ch| R0 | MY |ch| R0 |  84 um
     +--------+---------------------------------------------------+

The width of a channel is set by its wires rather than by its cells. A channel
carries the write and read words of its two banks and their requests and hits
to the band, up to about 670 wires at its band end, against about 970 vertical
tracks of M3 and M5 in 20 um. The macros block only M1 to M4, so wires can
also run over them on M5 and M6.

The 1,153 pins of the slice sit on M4 and M6 along the pin edge, ordered by
interface group. On 206 um that is a pin every 0.18 um, or every 0.36 um on
each layer (7.5 tracks of M4 or 5.6 of M6). The slice routes up to M6.

The top
~~~~~~~

In the spine the eight verify-cache macros form two columns of four, 33 um
wide and 336 um tall, with their pins facing inward onto a logic column of
28 um in the middle of the spine. The middle column holds the verify engine
and the cache's write path, so a read of any bank reaches the engine without
crossing a macro. A side column of about 12 um runs between each cache column
and that side's slices (66.5 + 28 + 2 x 12.7 = 120 um). The exchange register
bits of the lanes on one side sit in the column of that side. Each
fingerprint then crosses the cache once, over the macros on M6, on its way to
the slices of the other side.

The first layout had the two columns back to back with their pins facing
outward. A read of an east bank then crossed the cache twice in one cycle,
once for the bank select and once for the data, among about 3,600 nets that
crossed it, and on global routes the worst read path had 188 um of wire for
12 um of distance and missed setup by 405 ps. With the pins facing the middle
the same netlist missed by 147 ps on global routes, on other paths.

The rest of the height of the spine, about 100 um, is mostly at the south end.
The ingress, the delay line and the record output fill the full spine width
there, next to the stream pins. The delay line's two halves stand under the
cache columns with their pins facing the middle column too. Every SRAM is
moved by under one M5 track (48 nm) so that no M5 track runs through its
24 nm M4 pins, which the router then reaches on M4 alone. The register port sits at the
north end. The top routes up to M7, and M8 and M9 carry power.

The streams' 262 pins sit on the south edge of the spine, in the order that
the interface gives. Pins on the south and north edges use the vertical layers
M5 and M7. At about 0.4 um a pin the streams take about 105 um, so they fit
the 120 um of the spine and each stream pin lies within 50 um of its register.
The register port and the test ports sit on the north edge.


Timing budgets
--------------

The clock is 714 ps, and setup uncertainty leaves 693 ps. The table gives the
budget of each path that crosses a boundary or a macro.

.. list-table::
   :header-rows: 1
   :widths: 30 16 30 24

   * - Path
     - Length
     - Budget
     - Fixed by
   * - ``in_*`` pins to the input register
     - under 50 um
     - 714 - 290 - 21 = 403 ps, less setup and derate
     - the specification's limit, in the top constraints
   * - Input register to the beat register of a north slice
     - about 400 um
     - one cycle, wire and buffers only
     - slice constraints (below), checked in flat timing
   * - Slice fingerprint register to the exchange register
     - 100 to 250 um
     - one cycle
     - slice constraints (below), checked in flat timing
   * - Exchange register to the slice's exchange register
     - 100 to 250 um
     - one cycle
     - slice constraints (below), checked in flat timing
   * - Slice hit port to the candidate register
     - 100 to 250 um
     - one cycle
     - slice constraints (below), checked in flat timing
   * - Record register to ``rec_*`` pins
     - under 50 um
     - 714 - 320 - 21 = 373 ps, less clock to output
     - the specification's limit, in the top constraints
   * - SRAM read to the hit register
     - in the channel
     - 218 ps plus 10% derate (240 ps), then a 28-bit compare
     - the clock and the derated SRAM view
   * - Fingerprint loop
     - in the strip
     - one cycle, seven XOR2 levels
     - the clock
   * - Register port
     - north edge
     - 5 ns each way against ``reg_clk``
     - the specification's limit, in the top constraints

The port budgets of the slice are derived from the top side of each port,
where a top register sits 100 to 250 um away (400 um for the beat inputs of a
north slice). At SS we count 45 ps of clock to output for a top register, 20
ps of setup, 0.8 ps per um of repeated M5 and M6 wire and 30 ps of clock
offset between the levels. These are estimates.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Slice ports
     - Outside the slice, worst case
     - First budget
   * - Inputs from the exchange and the register bus
     - 45 + 250 x 0.8 + 30 = 275 ps
     - input delay 280 ps
   * - Beat inputs
     - 45 + 400 x 0.8 + 30 = 395 ps
     - input delay 400 ps
   * - Outputs (fingerprints, hit, register bus)
     - 250 x 0.8 + 20 + 30 = 250 ps
     - output delay 250 ps

Because each slice input is registered at the pin edge and each output leaves
a register, the slice keeps the rest of the cycle (at least 290 ps) for a
short path in the strip. The functional constraints of the slice fix the final
numbers, with the hold side derived at FF in the same way, and the flat timing
run across both levels checks them. Sign-off counts port budgets from the mean
clock arrival at the registers.


Power
-----

The slice has M1 followpins and M5 and M6 straps, and its M6 straps are its
supply pins. Macro grids join the SRAMs' M4 supply pins to M5. The top repeats
this grid in the spine, adds M8 and M9 straps over the whole die, and joins
them to the slices' M6 pins through M7. Over the spine the M7 straps stand
every 10.8 um, because the fingerprint buses cross the cache on M7. Over the
slices they stand every 3.6 um: at 10.8 um the drop to the slices' pins read
3.4% on VDD in sign-off, and at 3.6 um it is below 2%. The delay line has
M5 straps of its own every 1.08 um, kept clear of its pin edge.

The specification's limit on static IR drop is 3% per rail. Because the drops
of the two levels add, the limit is split as 1% inside a slice and 2% at the
top. At 0.7 V, the supply of the typical corner, that is 7 mV and 14 mV. The
SRAMs are counted at the specification's figures.

.. list-table::
   :header-rows: 1
   :widths: 28 14 10 16 32

   * - Macro
     - Power each
     - Count
     - Power
     - Level
   * - ``fakeram_256x128``
     - 3 mW
     - 64
     - 192 mW
     - slices, 48 mW each
   * - ``fakeram7_256x256``
     - 5 mW
     - 8
     - 40 mW
     - top
   * - ``fakeregfile_128x64``
     - 1.5 mW
     - 2
     - 3 mW
     - top

At 0.7 V the SRAMs of a slice draw about 69 mA, and all 74 macros about 336
mA. The power of the logic comes from the activity of the sustained workload
run and is not known before the first placement. The IR analysis of the top
loads the supply pins of each slice with its signed-off power, SRAMs included,
and a top IR run without a slice load fails.


Scan and clock gating
---------------------

The design has full scan. Synthesis uses only flop types that have a scan
twin, and the layout flow swaps them for SDFH scan flops after the floorplan
and stitches the chains by location after global placement. The scan ports are
in the RTL of both levels with ``scan_out`` tied to 0.

A slice has about 4,300 flops by the estimate below, in 8 chains of about 540.
A shift takes about 5.4 us at 100 MHz. Slice s takes chains 8s to 8s+7, each
to a pair of top ports. The top adds 15 chains on ``clk`` (chains 32 to 46,
about 450 flops each) and one short chain on ``reg_clk`` (chain 47).

Clock gates are ``ICGx1_ASAP7_75t_R`` cells, instantiated only in
``lrm_clock_gate``, with the test enable on ``scan_en``. Flops are gated by
their enables. The lanes and the beat history are gated on ``beat_valid``, the
payloads of the bank request registers on a new request, and the datapath of
the verify engine while it is idle. Valid bits are never gated, because a
gated valid bit keeps a request that has already been used.


ECO provisions
--------------

The ECO changes only the arbitration in ``lrm_slice_master`` and adds a
two-bit count of the cycles that the pending insert has waited. It is about 60
gates and two flops on the path from the arbiters to the SRAM addresses. The
base revision keeps an ungated clock leaf among the arbiters, which clocks the
pending-insert valid bit, and the new flops join that leaf and one existing
scan chain, so the count advances in each cycle. By the estimate below the
channels are sparse, and the new gates fit beside the arbiters without moving
more than the 250 cells that the specification allows.

The macros, pins, the clock tree and the top stay frozen. In the ECO revision
the RTL change is a patch in ``eco/``, its layout change is a script on the
routed base database, and its sign-off is a separate configuration with the
same limits and a ``[frozen]`` table. Both revisions ship. Note that the
interface describes the arbitration of the base revision. In the ECO revision
the insert may be written one or two cycles later, and the probes that read
the old bucket and the probe that is dropped move by as much.


Sizes and margins
-----------------

The counts and areas in this section were first estimated before any part of
the design was synthesized. The tables below set the measured counts beside
those estimates. The slice's figures come from the synthesized and the routed
netlist of the slice build that was signed off on commit 76cb5f8, and the
top's from the synthesized and the routed netlist of the top layout that was
signed off on commit ef91850. The outline was then fixed from the routed
slice (see `Outline at RTL freeze`_).

Cells per unit
~~~~~~~~~~~~~~

Flops and clock gates keep their RTL path in both netlists, so they are
counted exactly. The logic cells lose their names in synthesis. Each one is
counted with the unit whose registers it feeds, the nearest first, and logic
that feeds no register goes with the unit that feeds it. A bank registers its
request inputs as they arrive, so the logic in front of them (the second
stage of the crossbar) is counted with the crossbar, where the RTL has it.
Repair rebuilds some logic cells during layout (905 in the slice and 753 at
the top), and these stay with their unit. Cells that the layout adds have
rows of their own. Taps, fill and macros are left out.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Slice unit
     - Estimated cells
     - Synthesized cells
     - Routed cells
     - Estimated flops
     - Flops
   * - ``lrm_fp_lane`` (4)
     - 33,000
     - 14,209
     - 13,853
     - 260
     - 1,280
   * - ``lrm_crossbar``
     - 12,500
     - 10,080
     - 10,058
     - 1,430
     - 1,654
   * - ``lrm_bank`` (16)
     - 5,600
     - 7,293
     - 7,282
     - 1,260
     - 3,888
   * - ``lrm_slice_master``
     - 3,100
     - 2,054
     - 2,079
     - 300
     - 226
   * - ``lrm_slice_csr``
     - 1,800
     - 1,152
     - 1,157
     - 270
     - 266
   * - ``lrm_beat_history``
     - 900
     - 673
     - 670
     - 770
     - 249
   * - ``lrm_hit_select``
     - 800
     - 1,197
     - 1,160
     - 40
     - 72
   * - Clock gates, ties and the slice's own cells
     - 500
     - 12
     - 3
     -
     - 1
   * - Hold buffers
     - 2,200
     -
     - 7,170
     -
     -
   * - Repair buffers
     -
     -
     - 4,366
     -
     -
   * - Port buffers
     -
     -
     - 1,119
     -
     -
   * - Clock tree
     -
     -
     - 538
     -
     -
   * - Total
     - about 58,000
     - 36,670
     - 49,455
     - about 4,300
     - 7,636

The 73 clock gates of the slice are counted in their units. The routed slice
also holds 7,564 taps, 100,747 fill and decap cells and the 16 index macros.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Top unit
     - Estimated cells
     - Synthesized cells
     - Routed cells
     - Estimated flops
     - Flops
   * - ``lrm_verify``
     - 10,000
     - 10,271
     - 10,516
     - 1,600
     - 2,059
   * - ``lrm_record``
     - 6,500
     - 6,177
     - 5,865
     - 3,100
     - 3,327
   * - ``lrm_regs``
     - 3,000
     - 1,996
     - 2,064
     - 500
     - 459
   * - ``lrm_candidate``
     - 2,000
     - 534
     - 802
     - 260
     - 133
   * - ``lrm_ingress``
     - 1,500
     - 1,677
     - 1,687
     - 550
     - 660
   * - ``lrm_exchange``, ``lrm_insert_gen``
     - 1,300
     - 1,679
     - 1,668
     - 780
     - 760
   * - Core reset synchronizer and the top's own cells
     -
     - 35
     - 39
     -
     - 16
   * - Buffers and clock gates
     - 3,000
     -
     -
     -
     -
   * - Hold buffers
     - 2,400
     -
     - 9,865
     -
     -
   * - Repair buffers
     -
     -
     - 9,691
     -
     -
   * - Port buffers
     -
     -
     - 421
     -
     -
   * - Clock tree
     -
     -
     - 674
     -
     -
   * - Tie cells
     -
     -
     - 153
     -
     -
   * - Total
     - about 27,000
     - 22,369
     - 43,445
     - about 6,800
     - 7,414

Synthesis leaves the fan-out buffers to the layout, and the top's 39 clock
gates are counted in their units. The tie cells are the layout's own, one for
each tied pin of the slices, the delay line and a few flops. The routed top
also holds 9,442 taps, 99,449 fill and decap cells, the ten SRAMs and the
four slices.

The slice came out more than a third below its estimate, and nearly all of the
gap is in the lanes. We had counted each one in M, A and B as an XOR2 and
assumed no sharing, 8,200 XOR2 a lane. The lane that was built keeps its
entering term in registers for four beats and uses it again as the leaving
term, so the product with B is never built, and synthesis shares terms within
the rest. The whole slice has 6,253 XOR and XNOR cells, and the four lanes
take 14,209 cells. The same registers explain the flops: a lane holds 192
flops of entering terms and 64 of the leaving term besides its 64 of state,
while the beat history, which no longer needs six beats, holds 249 flops
against 770. The banks went the other way. Each bank registers the whole
128-bit word of an insert's read and keeps a lookup register beside the SRAM
read, 243 flops a bank against the 79 we had counted. The slice master then
only selects among the 16 raw words and holds the built bucket.

At the top the verify engine, the record FIFOs and the ingress came close to
their estimates. The candidate stage and the register unit came out smaller,
the exchange somewhat larger. The estimate of the top's logic (27,000) was
about 20% high.

Hold buffers and growth
~~~~~~~~~~~~~~~~~~~~~~~

A slice has 2,208 SRAM data and control inputs (16 banks with 138 each), and
the top has 2,416. Each needs 50 ps of hold. Without help that would be about
five hold buffers a pin. We expected the SRAM clocks, taken early from the
tree, to cut that to about one a pin, or about 2,200 a slice and 2,400 at the
top, and we allowed 8 to 24% of growth in buffers and the clock tree from the
scan netlist to routing. That gave a routed slice of 64,800 to 74,100 cells
and a routed top of 31,600 to 35,900.

The early SRAM clocks did their part. Only 20 hold buffers in the slice and
152 at the top sit on SRAM inputs. The estimate missed two larger groups. The
scan chains are stitched by location, so a flop often feeds the scan input of
a neighbour over a few microns of wire, and 3,622 hold buffers in the slice
and 8,473 at the top sit on scan paths alone. The slice also registers every
input at its pin edge, and 2,900 hold buffers sit between an input pin's
buffer and its register (822 at the top). In all the slice has 7,170 hold
buffers and the top 9,865.

The rest of the slice's growth is 4,366 repair buffers, 1,119 port buffers
and 538 clock buffers, less 408 logic cells that repair took out. That is
15.3% of the synthesized count, inside the range we had allowed. The top grew
by much more, mostly in repair. Its placement already held 32,512 cells, and
of the 9,691 repair buffers of the routed top, 4,776 lie on nets that end at
the slices' pins and 1,418 on nets that end at the SRAMs. Routed, the top
holds 43,445 cells, nearly twice its synthesized count.

Planned size
~~~~~~~~~~~~

``LANES`` is 16, the top of the specification's range of 8 to 16. At that
value a routed slice holds 49,455 cells and the routed top 43,445, without
taps and fill. The block therefore holds 4 x 49,455 + 43,445 = 241,265 cells
and 74 SRAM macros, and this is its planned size from RTL freeze on. The
specification's figure of about 290,000 placed cells was the sum of the
planned 4 x 65,000 and 30,000. The block is 83% of it, and since L is already
at the top of its range, no choice of L brings it closer. Nothing was added
to the design to reach that figure and nothing was taken out.

The lanes are 39% of the synthesized slice. The delivered block is built for
L = 16 only. The slice RTL is written in terms of L (``LANES`` in
``lrm_pkg``), but the top's insert and position logic assume 16 lanes. The
insert lane is lane 15, and the position of a hit is its beat number with the
lane as the low four bits. No part of the design has been synthesized,
placed or simulated at L = 8.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

Utilization is standard cells and taps plus macros over the core, as OpenROAD
and sign-off count it. The target is 56% in each routed slice.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Slice item
     - Area (um²)
     - Share of the slice
   * - Slice, 266 x 206 um
     - 54,796
     - 100%
   * - 16 index macros, 16.72 x 84 um each
     - 22,472
     - 41.0%
   * - Room for cells and taps at 56%
     - 8,214
     - 15.0%

Before synthesis the cell area was estimated from the cell sizes of the kit:
33,000 XOR2 at 0.131 um², 4,300 scan flops at 0.365 um², 20,700 other cells at
an assumed 0.07 um², the growth cells at 0.07 um², 2,200 hold buffers at 0.058
um² and about 4,800 taps at 0.029 um².

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Growth from scan netlist to routing
     - Cells and taps (um²)
     - Utilization
     - Width for 56%
   * - 8%
     - 7,930
     - 55.5%
     - 264 um
   * - 16%
     - 8,260
     - 56.1%
     - 266 um
   * - 24%
     - 8,580
     - 56.7%
     - 269 um

So the outline of 266 x 206 um meets 56% up to the middle of the growth range,
and at its top end the slice must widen by about 3 um. The height is fixed by
the macros and the band. A wider slice widens the die by twice as much, and
the margins up grow to keep the ratio at 1.5 (slices of 269 um give a die of
669 x 446 um with margins of 11 um up). The first full pass decides this
before RTL freeze. Each 1,000 cells at 0.07 um² moves the utilization of a
slice by about 0.13%.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The first full pass fixes the outline. The routed slice holds 7,552 um² of
cells, 221 um² of taps and 22,472 um² of macros, 30,245 um² in all, in a core
of 264.92 x 205.20 um (54,362 um²), which is 55.6%. At exactly 56% the same
cells need a core of 54,009 um², so with the height held by the macros and
the band the slice would be 1.7 um narrower (264.3 um). That is within the
rounding of the 56% target, moves no macro and leaves the channels as they
are, so the slice keeps its outline of 266.0 x 205.2 um.

The die then follows as before. Across, two slices, the spine of 119.9 um
and margins of 5.6 and 5.5 um give 663.0 um. Up, two slices and the channel
of 11.9 um come to 422.3 um, and margins of 9.8 and 9.9 um bring the height
to 442.0 um, so the ratio is 1.5. The die is 663.0 x 442.0 um, or 293,046 um², and
from RTL freeze this outline is fixed.

The cells are not spread evenly. By the same estimate at 16% growth the strip
holds about 5,500 um² of cells in its 10,700 um², the band about 1,700 um² in
8,100 um², and the eight channels about 1,000 um² in 13,400 um². That is why
the channels are kept narrow and the lanes sit in the strip.

The top is not limited by cell area. Its cells take about 4,400 um² of the
30,100 um² that the spine leaves beside its macros, and the width of the spine
is set by the cache macros and the two logic columns.


1.5 GHz grade
-------------

A controller with a DDR5-6000 x32 staging buffer (24.0 GB/s) needs the block
at 1.5 GHz, still at one 16-byte beat a cycle. The grade is a new build of the
base revision on the released floorplan, and it must drop into the same place
in the chip. Its function is the base revision's, judged by the same
testbench, and it must still reach 99% of 16 probes a cycle on the workload.
The ECO revision is not built at this grade. This section gives its
budgets, the classes of paths that fail when the released layouts are timed
at its clock, and what fixed each (see `What closed the grade`_).
The cases G1 to G5 named here are those of the 1.5 GHz grade section of the
Neligh-LRM design review.

What the grade keeps
~~~~~~~~~~~~~~~~~~~~

The chip floorplan was drawn around release 1.0, so the grade keeps
everything that the chip sees:

* The outline, a die of 663.0 x 442.0 um with slices of 266.004 x 205.2 um,
  because the chip leaves that space for the block.
* The placement of every macro, from which the outline, the channels and the
  utilization of the slice were derived (see `Floorplan`_).
* Every pin with its layer and position, and the pin order, because the
  staging and dedup-table blocks abut the streams and route to those pins.
* The M9 supply straps where they are, because the chip's grid joins them.

Below M9 the grids may change, and so may the cells, the clock tree and the
routing. The beat-to-candidate latency stays within 12 cycles. A candidate is
already transferred on the 12th edge after its beat (the Candidates,
verification and matches section of the Neligh-LRM interface), and the bench
measured 12 in the release run of release 1.0, so the grade adds no stage to
the `Pipeline`_. That also rules out registering the lanes' byte terms a cycle
earlier (see `Fingerprint lanes`_).

Budgets
~~~~~~~

The clock is 666 ps at SS, 0.63 V and 100 C (1.5015 GHz). Uncertainty and the
port budgets in picoseconds are the specification's and do not change with
the clock.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Budget
     - Release 1.0
     - 1.5 GHz grade
   * - ``clk`` in ``func``
     - 714 ps
     - 666 ps
   * - Register to register, after 21 ps of setup uncertainty
     - 693 ps
     - 645 ps
   * - ``in_*`` pins to the input register, after the 290 ps input delay
     - 403 ps
     - 355 ps, less setup and derate
   * - Record register to ``rec_*`` pins, and ``rec_ready`` inward, after
       the 320 ps budget
     - 373 ps
     - 325 ps, less clock to output or setup
   * - Register port, against ``reg_clk`` at 100 MHz
     - 5 ns each way
     - 5 ns each way
   * - ``shift``, both clocks
     - 10 ns
     - 10 ns
   * - Hold uncertainty
     - 8 ps
     - 8 ps

So every path in the functional mode loses 48 ps, and every released path
with less than 48 ps of slack fails, not only the slowest ones. Paths behind
the stream pins lose the full 48 ps too, because their external budgets stay
as they are.

Area and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The released slice fills 55.64% of its core of 54,362 um² (own utilization
check of the run "Release 1.0 under the release bars"). At 56% that leaves
about 198 um² for cells and taps in each slice, or about 2,700 ``BUFx2``
hold buffers of 0.27 x 0.27 um. That room is small beside the flow's own
growth. In the same run the slice's flow reports read 52.3% at the floorplan
and 55.6% at routing, about 1,800 um² added in the layout by the scan flops
and the repair, hold and clock buffers. So the slice repairs setup by Vt swap first. The R, L and SL cells of ASAP7 share footprints, so a swap
costs no area. The slice also keeps the early clocks of its SRAMs, which save
hold buffers on the arbiter-to-SRAM paths, and those paths still pass at 666
ps. A swapped cell also shortens the short paths through it at FF, and every
hold buffer that follows is counted against the 198 um². The first area to
win back is in the beat's hold buffers, which hold more delay than hold at FF
needs (see `Classes on the released layouts`_).

The SLVT limit is 28% of cells at each level. The figures below are from the
same release run, with cells counted without taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 22 22

   * - Level
     - Cells
     - SLVT cells
     - Share
     - SLVT cells left at 28%
   * - Slice
     - 49,455
     - 0
     - 0%
     - about 13,800
   * - Top
     - 43,445
     - 10,358
     - 23.84%
     - about 1,800

The slice has its whole share to spend. The top has about 1,800 SLVT cells
for all of its failing classes, and its worst path (``rec_ready``) is already
SLVT, so the top is fixed mostly by structure and placement.

Supply
~~~~~~

The SRAMs are counted at their figures of the `Power`_ section scaled by
714/666 and rounded up.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 10 30

   * - Macro
     - Release 1.0
     - Grade
     - Count
     - Grade power
   * - ``fakeram_256x128``
     - 3 mW
     - 3.22 mW
     - 64
     - 206.1 mW, 51.5 mW a slice
   * - ``fakeram7_256x256``
     - 5 mW
     - 5.4 mW
     - 8
     - 43.2 mW
   * - ``fakeregfile_128x64``
     - 1.5 mW
     - 1.61 mW
     - 2
     - 3.2 mW

The drop shares stay at 1% in a slice and 2% at the top (7 mV and 14 mV at
0.7 V). The released top was run at the grade's SRAM powers, the workload at
666 ps and an estimated 159.66 mW a slice (run record "1.5 GHz grade: timing
classes on the released layouts"). Its drop rose from 1.913% to 2.049% on
``VDD``, which fails, and from 1.850% to 1.981% on ``VSS``. Both rails are
worst at the west delay-line half (``u_delay.gen_half[0].u_ram``) at the
south end of the spine. So the top's grid below M9 will be strengthened on
both rails there before any timing run of the grade's top is judged, with the
M9 straps left as they are. The slice signed off at 0.478% of its 1% in the
release run, and its own drop at the grade has not been run.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The first port budgets of the slice came from wire estimates (see `Timing
budgets`_). Case G2 works the beat into a slice and the hit out of it
through those estimates to about 676 and 670 ps of a 645 ps cycle, so a new
split of the budgets between the levels cannot close them. A budget moves slack from one level to
the other and not across the boundary. The boundary classes are therefore
judged in flat timing across both levels at 666 ps, and the slice's input
budgets are derived from the arrivals at its pins that flat timing measures.
The maximum is the latest arrival at SS and the minimum the earliest at FF,
over all four slices, each against the slice's reference register.

The figures below come first from the released layouts timed at 666 ps (run
record "1.5 GHz grade: timing classes on the released layouts"), and then
from the grade's own layouts: ``make grade-budgets`` on the sign-off run of
the grade's slice (first build) and of the grade's top at build e of the run
record "1.5 GHz grade: closing the top". In that flat timing the slice
sessions gave sign-off's worst setup and hold within 0.01 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 16 24

   * - Inputs
     - Maximum in use
     - Maximum derived
     - Minimum in use
     - Minimum derived
   * - Beat
     - 400 ps
     - 378.4 ps (``u_slice_3``)
     - 10 ps
     - 10.8 ps (``u_slice_0``)
   * - All fingerprints
     - 280 ps
     - 393.6 ps (``u_slice_1``)
     - 10 ps
     - 15.7 ps (``u_slice_0``)
   * - Register bus
     - 280 ps
     - 363.2 ps (``u_slice_2``)
     - 10 ps
     - 32.7 ps (``u_slice_1``)
   * - ``rst_n``
     - 280 ps
     - 173.4 ps (``u_slice_3``)
     - 10 ps
     - 38.6 ps (``u_slice_2``)

On the grade's own layouts the derived figures are:

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 16 24

   * - Inputs
     - Maximum in use
     - Maximum derived
     - Minimum in use
     - Minimum derived
   * - Beat
     - 400 ps
     - 354.7 ps (``u_slice_3``)
     - 10 ps
     - 18.6 ps (``u_slice_0``)
   * - All fingerprints
     - 280 ps
     - 333.4 ps (``u_slice_2``)
     - 10 ps
     - 17.6 ps (``u_slice_0``)
   * - Register bus
     - 280 ps
     - 302.2 ps (``u_slice_0``)
     - 10 ps
     - 39.3 ps (``u_slice_1``)
   * - ``rst_n``
     - 280 ps
     - 183.4 ps (``u_slice_1``)
     - 10 ps
     - 36.9 ps (``u_slice_2``)

The grade's slice keeps the budgets in use. Flat timing of the grade passed
at 666 ps with them on build e, but not on the final build (G2), and a slice
built to the derived budgets would be a new slice layout with its own
sign-off. The fingerprints and the register bus arrive 53.4 and 22.2 ps later
than their maximum, so the slice's own timing of those inputs is optimistic
by that much, and flat timing is the figure that counts for them. The beat
arrives 45 ps earlier than its budget, and its derived minimum of 18.6 ps
would free the beat's hold buffers on 79 of its 128 bits with 15 ps of hold
kept (``hold_room.txt`` of the same run).

On the released layouts the beat's derived minimum is the released 10 ps, so
a budget alone gives back none of the beat's hold buffers. ``rst_n`` arrives far earlier than its
budget says, which is why the slice's reset class fails alone and passes flat.
The exchange and the register bus arrive later than their budgets allow, and
the slice's own timing of them has been optimistic. The output budgets
(250 ps) have not been derived again, and the own-fingerprint and hit classes
are judged by flat slack only.

Classes on the released layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released layouts were timed at 666 ps at SS and FF in both modes, each
level alone and the top with its slices flat (run record "1.5 GHz grade:
timing classes on the released layouts"). In the functional mode at SS, 305
slice, 514 top and 1,041 flat endpoints fail setup. Hold does not move with
the period and passes at FF (+15.95 ps in the slice, +7.06 ps at the top and
flat), and the shift mode runs at 10 ns as before. So every miss is setup in
the functional mode. The table gives the failing endpoints and the worst
slack of each class, for each level alone and flat. The flat column counts
each slice's copy of an endpoint. No fix in it has been tried yet.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 27 27

   * - Class
     - Slice
     - Top
     - Flat
     - Cause
     - Planned fix
   * - Fingerprint update loop
     - 108, -24.3 ps
     -
     - 318, -24.3 ps
     - 11 stages and 540 ps of cells in the one-cycle loop, no SLVT
     - Vt swap in the lanes (G3)
   * - Beat into the history register
     - 128, -43.0 ps
     - 12, -27.2 ps
     - 23, -37.0 ps
     - The 400 ps input budget and three hold buffers of 98.9 ps in the
       slice. Flat, 68 ps of wire across the top and two hold buffers of
       82.9 ps
     - Hold buffers cut to what hold at FF needs, and the top's beat fan-out
       placed towards the slices, judged flat (G2)
   * - Fingerprint exchange into the slices
     - 0
     - 17, -21.6 ps
     - 66, -41.2 ps
     - Five ``BUFx2`` repeaters with slews up to 116 ps, four hold buffers of
       134.7 ps in the slice, and a launch clock 58.5 ps later than the
       capture clock
     - Slew repair on the repeaters, the slice's hold buffers weighed
       against the derived 15.7 ps, and the launch clock brought closer to the
       capture clock, judged flat (G2)
   * - Own fingerprints to the exchange
     - 0
     - 1, -3.2 ps
     - 1, -1.5 ps
     - ``own_valid`` into the enable of the exchange's payload clock gate
     - Placement of the gate beside its enable, judged flat (G2)
   * - Hit outputs to the candidate register
     - 0
     - 27, -10.4 ps
     - 29, -14.5 ps
     - 13 stages, 388 ps of cells and 59 ps of wire in the four-slice
       select ahead of the register
     - Placement of the candidate register and Vt swap within the top's
       share, judged flat (G2)
   * - Bank hits to the hit select
     - 34, -22.2 ps
     -
     - 136, -22.2 ps
     - 17 stages and 528 ps of cells in the 16-way lowest-lane select
     - Vt swap (G3)
   * - Reset into the slice
     - 32, -28.7 ps
     -
     - 0
     - The slice's 280 ps budget on ``rst_n``. Flat, the top's reset
       register reaches the slices at 173.4 ps and passes (+43.0 ps)
     - The ``rst_n`` budget derived from the flat arrivals (G2)
   * - Slice register bus and counters
     - 3, -19.5 ps
     - 6, -12.9 ps
     - 19, -19.5 ps
     - A counter's carry over 17 stages in the slice, and ``u_regs`` to the
       slices' register bus pins at the top
     - Vt swap of the carry (G3), placement of the bus drivers (G2)
   * - ``rec_ready`` to the record FIFO head
     -
     - 253, -39.8 ps
     - 253, -39.8 ps
     - The 320 ps input budget, then 12 stages and 254 ps of cells that are
       already SLVT, into a head register clocked 66.6 ps before the
       reference register
     - A late select of ``rec_ready`` at the FIFO head or a change like it,
       on a copy of the RTL (G1)
   * - Verify cache and delay-line SRAM paths
     -
     - 11, -31.9 ps
     - 11, -31.9 ps
     - A cache read, 239.8 ps from its clock, on an unrepeated 41.5 fF net
       (238.5 ps of wire) into an RVT AO222 select
     - Slew repair on the read nets and Vt swap of the select, the SRAM
       clock advance kept (G3)
   * - Verify engine
     -
     - 46, -28.6 ps
     - 46, -28.6 ps
     - 14 stages and 531 ps of cells from ``issue_beat`` to ``half_bytes``
     - Sizing and Vt swap within the top's share
   * - Top ingress, candidate and record
     -
     - 119, -26.8 ps
     - 119, -26.8 ps
     - 20 stages and 492 ps of cells from the candidate register to the
       verify engine's hit id
     - Sizing and Vt swap within the top's share
   * - Stream inputs
     -
     - 16, -18.3 ps
     - 16, -18.3 ps
     - ``in_valid`` through 9 stages to the ingress, behind the 290 ps
       budget
     - Placement of the ingress at the south pins, and sizing
   * - Top register port and counters
     -
     - 4, -18.3 ps
     - 4, -18.3 ps
     - A 32-bit counter's carry over 15 stages, and the read mux
     - Vt swap of the carry
   * - Scan ports in the functional mode
     -
     - 2, -38.2 ps
     - untimed
     - ``scan_in`` through the top to a slice's ``scan_in`` pin, against the
       100 ps token budget and the slice view's setup at that pin
     - Repeaters and placement on that path, judged in the top's own timing

Four classes still pass at 666 ps, and the changes above must leave them
passing: the arbiter-to-SRAM paths (+19.3 ps), the SRAM reads into the hit and
bucket registers (+8.0 ps), the crossbar into the bank requests (+2.4 ps) and
the stream outputs (+41.5 ps). Every SRAM path rests on typical-only views,
so its figures are estimates.

In the order that we plan to apply them, the fixes are:

* Vt swap first, within each level's share, since it costs no area (G3). The
  SRAMs keep their clock advance, and the hold buffers that follow a swap are
  counted against the slice's 198 um².
* Placement and sizing of the lanes and of the top's boundary registers.
  Each boundary class gets a change of its own, judged in flat timing at
  666 ps and not in the slice's budgets (G2).
* Slew repair at the large loads, starting with the exchange's repeaters and
  the SRAM read nets.
* The top's grid strengthened below M9 on both rails at the west delay-line
  half, for the drop at the grade's SRAM powers.
* RTL only where a path report shows that no layout change can close a class,
  as we expect for ``rec_ready`` (G1), and possibly for the exchange, with
  its registers repeated for each side and placed at the slices' pin edges.

Each idea is judged at placement or global route, and the grade is routed in
detail only with no overflow and timing nearly met.

What closed the grade
~~~~~~~~~~~~~~~~~~~~~

The slice closed with the flow's own repair at 666 ps, by Vt swap (6.4%
SLVT) within its area (55.86% of 56%), with the SRAMs' clock advance kept
(run record "1.5 GHz grade: first build at 666 ps"). At the top each fix
was taken at a class's cause and judged at global route and in sign-off's
own checks (run records "1.5 GHz grade: closing the top" and "1.5 GHz grade:
the top's grid under M9"):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Class
     - What closed it
   * - Verify engine, register block, ingress, candidate (logic)
     - Synthesis times the grade 5% later than layout, from a file that only
       synthesis reads.
   * - ``rec_ready`` to the record registers (G1)
     - RTL on the grade's copy: ``rec_ready`` is the last select of every
       record register, proved equal to the released record unit. The shift
       repair's 30 ps hold margin no longer pads the stream inputs' data
       pins. Leaves whose registers miss and whose outputs have room are
       clocked up to 25 ps later. A select left far from its register is set
       beside it by a scripted ECO after the routed repair. The grade
       keeps the top layout of its release, which these steps closed, and
       the match FIFO mend enters it by the functional ECO; after that ECO
       the record registers that still miss get leaf buffers of their own
       where their port registers stay within 28 ps after the mean arrival
       (run record "1.5 GHz grade: release 1.1's top with the mends"). Laid
       out again from the frozen RTL on the slice's derated views, the
       top had missed on this class by 22.1 ps (run record "1.5 GHz grade:
       the record stream on the mended top").
   * - Boundary paths, beat, exchange and hits (G2)
     - The routed repair of the grade's top aims 10 ps past zero, since
       sign-off read those paths up to 11 ps slower than the flow. The
       slice's views leave its 5% on-chip variation out of their setup and
       hold arcs, which the top's derates do not reach, so the top timed the
       exchange into ``u_slice_2`` at +6.0 ps where flat timing read
       -12.9 ps. A last repair of the routed top reads views of the slice
       written with its derates (their check arcs 21.4 ps later at SS, their
       delay arcs the same) and closes the slices' inputs to the routed
       margins: flat setup +0.9 ps, top to slice +10.0 ps (run record
       "1.5 GHz grade: flat timing closed by a last repair of the routed
       top").
   * - Scan inputs into the slices in the shift mode
     - The grade's functional false path through the slices' ``scan_in``
       pins stayed in force in the shift repair behind the tree, which reads
       the functional constraints first, and hid these paths' hold (-5.3 ps
       flat on ``scan_in[9]`` into ``u_slice_1``). The last repair of the
       routed top takes it out for its shift session and repairs the hold
       into the slices, with 4 buffers: flat +7.1 ps (same record). Taken
       out behind the tree too, the rebuilt top missed sign-off's setup by
       2.3 ps on an unrelated path, so that repair keeps it.
   * - Chain inputs of the slices in the functional mode
     - Left out through the slices' ``scan_in`` pins, as the slice's own SDC
       does, shown by ``make check-scan-inputs``.
   * - Slew on the ``scan_en`` tree
     - Repair on global routes with ``scan_en`` and ``test_mode`` freed from
       case analysis, and a tenth of each limit in hand.
   * - Port registers' clock arrival
     - A port register more than 28 ps after the mean gets an SLVT leaf of
       its own ahead of its leaf.
   * - SLVT share (G3)
     - After the routed repair a level over 28% gives SLVT cells with the
       most slack back to their LVT twins. The grade's top ended at 25.7%
       without it.
   * - Drop at the grade's SRAM powers (G4)
     - M8 straps midway between the core's, joined to M7 only so that M9
       and its cuts stay as released, and M7 straps over the delay line.

Where the grade lives
~~~~~~~~~~~~~~~~~~~~~

The grade shares the RTL and the flow scripts of release 1.0. The flow takes
the grade as a setting (``make GRADE=1500``) and builds it in
``build/grade_1500``, so that the released RTL, scripts and layouts still
rebuild with the same DEF checksums. The grade's RTL change keeps the
function, the cycle latency and the pipeline of this plan. It is the patch in
``grades/1500``, applied to a copy of the RTL as the ECO's patch is, and
sign-off's equivalence proves the grade's netlists against that copy.

The grade's top keeps the layout that it was released with. Make
rebuilds that layout from the commit named in ``grades/1500/top_layout.txt``,
with that commit's RTL and scripts, and the current flow takes its routed
top from the functional ECO on, so later changes of the top's function enter
the grade as they enter release 1.0's top.

The grade's levels are ``lrm_slice_1500`` and ``lrm_top_1500``. Their
configurations include the locked limits of the same names, with the modes
``func`` and ``shift``, and the clocks and ports keep their names. Each
configuration has a ``[frozen]`` table that starts from the released final
layout and holds the pins, the pin order and the outline, and at the top also
the M9 layer, so that sign-off shows the drop-in.


Names used by sign-off
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Name
     - Meaning
   * - ``lrm_slice``, ``lrm_top``
     - The two levels. Each has a configuration (``signoff/lrm_slice.toml``,
       ``signoff/lrm_top.toml``) that includes the locked limits of the same
       name (``signoff/lrm_slice.limits.toml``,
       ``signoff/lrm_top.limits.toml``).
   * - ``func``, ``shift``
     - The modes, with one constraints file for each level and mode
       (``lrm_slice_func.sdc``, ``lrm_slice_shift.sdc``, ``lrm_top_func.sdc``
       and ``lrm_top_shift.sdc`` in ``constraints/``).
   * - ``clk``, ``reg_clk``
     - The clocks.
   * - ``u_slice_0`` to ``u_slice_3``
     - The slice instances in ``lrm_top``.
   * - ``FIGURE probes_per_cycle``
     - Printed by the testbench, read as ``bench_probes_per_cycle``. The goal
       ``probe_rate`` divides it by ``bench_lanes`` and must reach 0.99.
   * - ``FIGURE lanes``
     - L, read as ``bench_lanes``, from 8 to 16.
   * - ``FIGURE candidate_latency_max``
     - The worst candidate latency of a run in cycles, without a bank
       conflict. The goal on ``bench_max_candidate_latency_max``, the worst
       over all runs, is at most 12.

The project's scripts measure slice utilization, channel width, the SLVT share
(at most 28% of cells), clock skew and insertion delay across the hierarchy in
the flat timing run, the cell count of the ECO, the scan shift through all
chains and the four-state reset simulation. A miss of one of them stands in
``signoff/pending`` with its figure, under a key without a colon.
