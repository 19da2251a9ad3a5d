Neligh-LRM integration notes
============================

Neligh-LRM is delivered as one hard block, ``lrm_top``, for the chip's
floorplan. It holds four copies of the hardened slice ``lrm_slice``, the
verify cache, the delay line and the rest of the logic, and it is routed up to
M7 with its supply on M8 and M9. The chip sees a rectangle with its streams on
the south edge, its register port and test ports on the north edge, supply
straps on M9 and two clocks. The behaviour at the ports is specified in the
Neligh-LRM interface, which these notes do not repeat.

Every figure below comes from the release run of release 1.0 or from the
hand-off views built from it. The release run is ``make release`` on a fresh
clone of commit 1f7b186 with an empty HOME and an empty build folder, made on
2026-12-23, and recorded as *Release 1.0 under the release bars*. Its sign-off runs are ``build/signoff/lrm_slice`` and
``build/signoff/lrm_top`` for the base revision and
``build/signoff/lrm_slice-eco`` and ``build/signoff/lrm_top-eco`` for the ECO
revision, and all four gave SIGNOFF PASS. ``make handoff``, with the hand-off
scripts of commit fa1bade, then built each revision's views from that run's
final databases and sign-off runs, into ``build/handoff/base`` and
``build/handoff/eco``. A report named below is in the ``reports`` folder of
the revision's views, and a figure is the base revision's unless the ECO
revision is named.


Outline and pins
----------------

The outline is 663.0 x 442.0 um. The four slices sit in its corners, each
266.004 x 205.2 um, and the spine between them holds the top's logic and SRAMs
(die sizes of the final DEFs in ``straps_lrm_top.txt`` and
``straps_lrm_slice.txt``). The west slices are placed mirrored, so that every
slice's pin edge faces the spine.

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - Edge
     - Pins
     - Layers
     - Contents
   * - south
     - 262
     - M5 and M7
     - Data stream, core clock and reset, record stream, from x = 279.324
       to 383.760 um at a pitch of about 0.40 um
   * - north
     - 183
     - M5 and M7
     - Register port, then the test ports, from x = 276.924 to 386.124 um
       at a pitch of about 0.60 um
   * - east, west
     - 0
     -
     -

Pin counts and positions are those of the delivered pin table
``pins/lrm_top.csv``, written from the top's final DEF.

The stream pins follow the bit order of the abutting blocks. From west to
east along the south edge they are ``in_data[0]`` to ``in_data[127]``,
``in_valid`` and ``in_ready``, which face the staging buffer, then ``clk``
(x = 331.308 um) and ``rst_n`` at the middle of the edge, then
``rec_ready``, ``rec_valid`` and ``rec_data[0]`` to ``rec_data[127]``, which
face the dedup-table block. Along the north edge, from west to east, come
``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[0]`` to
``reg_addr[15]``, ``reg_wdata[0]`` to ``reg_wdata[31]``, ``reg_ack`` and
``reg_rdata[0]`` to ``reg_rdata[31]``, and east of them ``scan_en``,
``test_mode``, ``scan_in[0]`` to ``scan_in[47]`` and ``scan_out[0]`` to
``scan_out[47]``. Neighbouring pins alternate between M5 and M7.

Every pin with its edge, index, layer and position stands in the generated
tables *lrm_top pin order* and *lrm_slice pin order* beside this document,
which ``make pin-order-doc`` writes from the base revision's final DEF. Each
``make handoff`` writes the same tables from the revision it builds and fails
when they differ from the committed ones, because the pins are frozen for
the ECO.

The LEF abstract blocks M1 to M9 over the whole outline, so the chip routes
to the pins only and puts no wire of its own over the block.


Supply
------

The supply pins are the M9 straps of the top's grid. Each net has 31
vertical straps, 1.6 um wide at a pitch of 21.6 um, which run from y = 2.151
to 439.839 um. These figures and the grid below are read from the final DEFs
by ``flow/handoff/straps.py`` (``straps_lrm_top.txt`` and
``straps_lrm_slice.txt``).

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Net
     - Layer
     - Straps
     - Width
     - First centre
     - Last centre
   * - ``VDD``
     - M9
     - 31
     - 1.6 um
     - x = 9.360 um
     - x = 657.360 um
   * - ``VSS``
     - M9
     - 31
     - 1.6 um
     - x = 6.160 um
     - x = 654.160 um

Below M9 the grid is as follows. Pitches are between straps of one net, and
a first centre is x for a vertical strap and y for a horizontal one, from the
origin of the top or of the slice (``straps_lrm_top.txt`` and
``straps_lrm_slice.txt``). The ECO revision's top DEF is byte-identical to the
base's, and its slice's report equals the base slice's.

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 9 9 14 15 15

   * - Layer
     - Where
     - Direction
     - Width (um)
     - Pitch (um)
     - Straps (VDD, VSS)
     - First centre, ``VDD`` (um)
     - First centre, ``VSS`` (um)
   * - M8
     - whole die
     - horizontal
     - 1.6
     - 21.6
     - 20, 21
     - 9.360
     - 6.160
   * - M8
     - south edge
     - horizontal
     - 0.8
     -
     - 1, 0
     - 3.236
     -
   * - M7
     - each row of slices
     - vertical
     - 0.544
     - 3.6
     - 147, 148
     - 6.624
     - 5.600
   * - M7
     - spine
     - vertical
     - 0.544
     - 10.8
     - 11, 11
     - 275.184
     - 274.160
   * - M6
     - spine
     - horizontal
     - 0.288
     - 5.4
     - 81, 81
     - 3.057
     - 2.673
   * - M5
     - spine
     - vertical
     - 0.12
     - 5.4
     - 32, 33
     - 272.652
     - 272.460
   * - M6
     - slice (its pins)
     - horizontal
     - 0.288
     - 5.4
     - 38, 38
     - 0.897
     - 0.513
   * - M5
     - slice
     - vertical
     - 0.12
     - 5.4
     - 49, 49
     - 1.572
     - 1.380

The M8 straps run from about x = 3.9 to 658.2 um. They are not pins, and the
chip's own M8 must stop at the outline. ``VDD`` has no wide M8 strap at the
north edge, where the next one would cross the outline, but it has a narrow
one at the south edge (y = 3.236 um), which is open from x = 275.456 to
382.912 um over the south pins. Fifty short ``VDD`` M7 straps, every 10.8 um
over the slices, join it to the first wide strap. The other M7 straps over
the slices run in two rows, one for each row of slices (y = 8.6 to 210.6 um
and 227.3 to 427.8 um), and the spine's M7 straps run the whole height. One
more M7 strap of each net runs in two pieces along the east side of the spine
(x = 391.824 um for ``VDD`` and 390.800 um for ``VSS``), and ``VSS`` has one
at the west edge (x = 4.160 um) over the whole height. Some of the spine's M5
straps run in pieces, and ten short ones of each net stand between y = 36.5
and 70.0 um in two groups of five, 1.08 um apart within a group.

The straps of one net are joined by a via array wherever they cross. Every
M9 strap meets every wide M8 strap of its net (31 x 20 arrays on ``VDD``,
31 x 21 on ``VSS``), and the narrow ``VDD`` strap meets the 26 ``VDD`` M9
straps outside its opening.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 21 21

   * - Vias
     - Cuts per via
     - Cut (nm)
     - ``VDD``
     - ``VSS``
   * - M8 to M9
     - 14 x 14, 7 x 14 on the narrow strap
     - 40
     - 620 and 26
     - 651
   * - M7 to M8
     - 21 x 7, 10 x 7 on the narrow strap, 2 x 7 where the short straps
       reach the first wide strap
     - 32
     - 3,032, 52 and 50
     - 2,934
   * - M6 to M7
     - 4 x 7 (and 4 x 4 at the west edge)
     - 32
     - 12,063
     - 12,063 and 76

Of each net's M6 to M7 arrays, 891 join the spine's M6 straps, one at each
crossing (81 x 11), and the rest land on the slices' M6 pins, one at every
crossing of a pin with an M7 strap (38 x 73 or 38 x 74 on each slice). The
chip must join every M9 strap of both nets along its length, from above
through V9 (a bump or pad-layer grid) or with M9 straps of its own laid on the
same centres and width. Feeding the straps only at their ends will not do,
because the block's sign-off analysis held every M9 strap at the supply over
its whole length, and the drops below assume it.

The specification allows 3% static drop per rail over the whole chip. The
block's share is the top's drop plus, inside a slice, the slice's own drop
on top of the top's drop at that slice. The table is from
``flow/handoff/ir_share.py`` (report ``ir_share.txt``) on the release run's
sign-off runs of both levels of each revision, at 0.7 V with the workload's
power and the SRAMs at the specification's figures.

.. list-table::
   :header-rows: 1
   :widths: 10 10 13 13 13 13 13 15

   * - Revision
     - Net
     - Top, worst node
     - Top, at a slice
     - Slice, own
     - Inside a slice
     - Block
     - Left to the chip
   * - base
     - ``VDD``
     - 1.91%
     - 1.77%
     - 0.48%
     - 2.24%
     - 2.24%
     - 0.76%
   * - base
     - ``VSS``
     - 1.85%
     - 1.52%
     - 0.48%
     - 2.00%
     - 2.00%
     - 1.00%
   * - ECO
     - ``VDD``
     - 1.91%
     - 1.77%
     - 0.48%
     - 2.25%
     - 2.25%
     - 0.75%
   * - ECO
     - ``VSS``
     - 1.85%
     - 1.53%
     - 0.52%
     - 2.04%
     - 2.04%
     - 0.96%

The top's worst node is at the west delay-line half, but on both rails the
block's worst drop is inside a slice, at slice 3 on ``VDD`` and slice 0 on
``VSS``, as the node voltages of the top's sign-off runs give them. The slice
figures add two separate analyses (the top draws each slice's current at one
node, and the slice's own run feeds its pins at the ideal supply), so the drop
inside a slice is an estimate. The chip must keep its own drop, up to the M9
straps, below 0.76% on ``VDD`` and 1.00% on ``VSS`` with the base revision,
and below 0.75% and 0.96% with the ECO revision.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Clock
     - ``func``
     - ``shift``
     - Reaches
   * - ``clk``
     - 714 ps
     - 10 ns
     - Every datapath register and SRAM of the top and the slices
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - The register port's half of its handshake

Both are driven at the pin by a BUFx8 in the constraints. The insertion
delay below runs from the clock pin to the registers' clock pins, midway
between early and late arrival, with the routed tree propagated and the
delivered SPEF, which is sign-off's extraction. It is read in the layout
tool's timer with the top and its slices flat (``clocks_lrm_top_SS.txt`` and
``clocks_lrm_top_FF.txt`` of each revision). Clock gates and SRAM clock pins
are left out. Each cell gives the minimum, mean and maximum in ps.

.. list-table::
   :header-rows: 1
   :widths: 12 26 10 26 26

   * - Clock
     - Registers (base, ECO)
     - Corner
     - Base
     - ECO
   * - ``clk``
     - top, 7,338 and 7,338
     - SS
     - 543.7, 618.9, 638.9
     - 543.7, 618.9, 638.9
   * - ``clk``
     - slices, 30,608 and 30,616
     - SS
     - 582.4, 632.3, 646.9
     - 582.6, 632.5, 647.1
   * - ``clk``
     - top, 7,338 and 7,338
     - FF
     - 309.7, 353.6, 370.4
     - 309.7, 353.6, 370.4
   * - ``clk``
     - slices, 30,608 and 30,616
     - FF
     - 350.7, 376.0, 386.2
     - 350.7, 376.1, 386.4
   * - ``reg_clk``
     - top, 86 and 86
     - SS
     - 99.0, 100.7, 101.9
     - 99.0, 100.7, 101.9
   * - ``reg_clk``
     - top, 86 and 86
     - FF
     - 58.1, 59.5, 60.7
     - 58.1, 59.5, 60.7

The ECO revision's two extra registers in each slice move the slices' figures
by 0.2 ps at most, and the top's own registers read the same in both
revisions. The flat clock-arrival check of the release run, on sign-off's
netlists and parasitics at SS, read the same mean of 618.9 ps for the top's
registers and means of 631.0 to 633.6 ps for the four slices (631.1 to
633.8 ps in the ECO revision), which agree with the slices' mean of 632.3 ps
above.

The Liberty views carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path``, which the chip's tree builder can balance against.
The figures below are the rising edge at zero input slew, read from the
delivered ``.lib`` files.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - View
     - Clock
     - Base, SS (ps)
     - Base, FF (ps)
     - ECO, SS (ps)
     - ECO, FF (ps)
   * - ``lrm_top``
     - ``clk``
     - 516.7 to 632.2
     - 299.3 to 385.5
     - 516.7 to 632.5
     - 299.3 to 385.6
   * - ``lrm_top``
     - ``reg_clk``
     - 82.1 to 88.8
     - 51.5 to 56.1
     - 82.1 to 88.8
     - 51.5 to 56.1
   * - ``lrm_slice``
     - ``clk``
     - 257.5 to 327.8
     - 164.3 to 201.5
     - 257.7 to 328.0
     - 164.3 to 201.6

The slice alone, from its own clock pin with a BUFx4 driver, has a latency of
287.3, 335.9 and 349.1 ps (min, mean, max) over its 7,652 registers at SS and
175.5, 199.0 and 206.9 ps at FF (``clocks_lrm_slice_SS.txt`` and
``clocks_lrm_slice_FF.txt``). The ECO slice reads 287.5, 336.1 and 349.4 ps
at SS and 175.5, 199.1 and 207.1 ps at FF over 7,654 registers.


Port timing
-----------

Every port budget counts from the mean clock arrival at the top's own
registers, not from the clock pin. The constraints take the register whose
clock pin is nearest that mean and name its clock pin as the
``-reference_pin`` of every input and output delay. In the delivered SDC of
both modes that is
``u_record.u_match_fifo.gen_entry[0].entry_data[7]$_DFF_P_/CLK`` for ``clk``
and ``u_regs.port_addr[9]$_DFF_P_/CLK`` for ``reg_clk``, found at SS on
sign-off's parasitics. They are the pins that sign-off's own SDC names at SS
(its ``effective.sdc`` of each mode at SS). At TT and FF sign-off picks other
registers, and the delivered SDC keeps those of SS. The slice's delivered SDC
names ``gen_bank[2].u_bank.request_tag[23]$_DFF_P_/CLK``, as sign-off does at
SS, and the ECO slice's names
``gen_bank[15].u_bank.request_tag[10]$_DFF_P_/CLK``, as its own sign-off run
does.

.. list-table::
   :header-rows: 1
   :widths: 24 40 12 12 12

   * - Interface
     - Ports
     - Clock
     - Max (ps)
     - Min (ps)
   * - Data stream
     - ``in_valid``, ``in_data``, ``in_ready``
     - ``clk``
     - 290
     - 0
   * - Record stream
     - ``rec_ready``, ``rec_valid``, ``rec_data``
     - ``clk``
     - 320
     - 0
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 5,000
     - 0
   * - Test, in ``shift``
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk`` (chain 47: ``reg_clk``)
     - 2,000
     - 0

Each stream budget holds both ways, as an input delay on the stream's inputs
and an output delay on its outputs. For example, ``in_data`` may reach its pin
up to 290 ps after the edge at which ``clk`` reaches the block's registers,
about 618.9 ps after the ``clk`` pin at SS (the mean in
``clocks_lrm_top_SS.txt``). A staging-buffer register clocked at that same
moment therefore has 290 ps for its clock to output and its wire, and any skew
between its clock and the block's mean comes out of those 290 ps. On the
record stream the block's registers drive ``rec_data`` within 714 - 320 = 394
ps of their edge, less the 21 ps of setup uncertainty, so the dedup-table
block keeps 320 ps for its wire and setup. The chip therefore clocks both
neighbours in step with the block's mean register latency. The minimum delays
of 0 ps mean that no input may change before that edge.

In ``func`` the test ports have only a token budget of 100 ps and the chain
ends are not timed, because they carry nothing. The streams and the register
port keep their budgets in ``shift`` as well.


Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Each is
asserted asynchronously at its pin and released through a two-flop
synchronizer in its own clock, so the chip may drive them from any source.
Each must be held low for at least four cycles of its clock. The constraints
time both from their pins with 0 ps of input delay. Their asynchronous
paths are bounded to two core periods for ``rst_n`` and one register-port
period for ``reg_rst_n``. ``rst_n`` forces ``in_ready`` and ``rec_valid``
low within one core period of its pin, and ``reg_rst_n`` forces ``reg_ack``
low within one register-port period.

The resets may be released in either order. A start from power-up can run
as follows.

1. Hold ``scan_en`` and ``test_mode`` at 0, start both clocks and hold both
   resets low for at least four cycles of each clock.
2. Release ``reg_rst_n``. The register port accepts a request four
   ``reg_clk`` cycles later.
3. Release ``rst_n``. The index banks are cleared by a 256-cycle sweep, and
   ``in_ready`` first rises between 258 and 272 ``clk`` cycles after the
   first ``clk`` edge that sees ``rst_n`` high. A register access made
   during the sweep waits and is performed when the sweep ends.

What each reset does alone, in mid-traffic, is given in the Resets of one
domain section of the Neligh-LRM interface.

The forcing of ``in_ready``, ``rec_valid`` and ``reg_ack`` gives the only
combinational arcs between ports in the Liberty views, one from each reset pin
to each output that it forces. They are in the top's view, and the slice's
view has none. The delays below are for the assertion (output falling), from
the least entry of the early tables (no input slew and the lightest load) to
the largest entry of the late tables (about 320 ps of input slew and 92 fF of
load).

.. list-table::
   :header-rows: 1
   :widths: 26 20 20 34

   * - Arc
     - SS (ps)
     - FF (ps)
     - Bound in the block
   * - ``rst_n`` to ``in_ready``
     - 193.9 to 428.0
     - 102.5 to 241.4
     - one ``clk`` period (714 ps)
   * - ``rst_n`` to ``rec_valid``
     - 150.4 to 388.1
     - 81.5 to 224.6
     - one ``clk`` period (714 ps)
   * - ``reg_rst_n`` to ``reg_ack``
     - 137.5 to 417.1
     - 70.5 to 219.9
     - one ``reg_clk`` period (10 ns)

The arcs are positive unate. Their rising delays (up to 462 ps at SS) carry
no event, because each output's register is still in reset when its reset
pin rises. The delays were read by ``flow/handoff/liberty_arcs.py`` from the
delivered views, which carry sign-off's parasitics
(``liberty_arcs_lrm_top_SS.txt`` and ``liberty_arcs_lrm_top_FF.txt``, and
``liberty_arcs_lrm_slice_*.txt`` for the slice). The ECO revision's reports
are byte-identical to the base's.

The chip must time these arcs as reset paths, outside the stream and
register-port budgets, which count from the clock. When the chip asserts a
reset asynchronously, ``in_ready``, ``rec_valid`` and ``reg_ack`` fall at no
fixed point in the cycle of the neighbour that samples them, so the first edge
after the assertion may see either value. The staging buffer, the dedup-table
block and the host's register block must therefore be reset by the same
assertion, or must ignore the port once it is asserted. The chip then bounds
each path from its reset driver through the arc to the neighbour's registers
in the way the block does, to one ``clk`` period for ``rst_n`` and one
``reg_clk`` period for ``reg_rst_n``, with ``-ignore_clock_latency`` and no
hold check. Where the chip asserts a reset from a register in the neighbour's
own clock, the arc is an ordinary clocked path, and its late delay counts into
that path's setup check.


Scan
----

The design has full scan with 48 chains. In ``shift`` both ``scan_en`` and
``test_mode`` are 1, both clocks run at 10 ns, every clock gate is open and
``test_mode`` bypasses the reset synchronizers. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. The lengths below are traced through the
hand-off netlists by ``flow/handoff/scan_chains.py`` (``scan_chains.txt``) and
agree with the scan shift simulation of the release run, which shifted through
every chain of the signed-off netlists of each revision and passed. The table
gives the base revision. Each scan flop passes its bit on from its inverting
output, so a chain with an odd number of inversions returns its data inverted.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 14 38

   * - Chains
     - Clock
     - Flops each
     - Inverted
     - Runs through
   * - 8s, 8s+2, 8s+4, 8s+6
     - ``clk``
     - 954
     - no
     - slice s (s = 0 to 3), its chains 0, 2, 4, 6
   * - 8s+1, 8s+3, 8s+5, 8s+7
     - ``clk``
     - 955
     - yes
     - slice s, its chains 1, 3, 5, 7
   * - 32 to 45
     - ``clk``
     - 489
     - yes
     - top
   * - 46
     - ``clk``
     - 478
     - no
     - top
   * - 47
     - ``reg_clk``
     - 84
     - no
     - top

There are 37,952 scan flops in all, 7,636 in each slice and 7,408 in the top.
The longest chain takes 955 shift cycles, 9.55 us at 100 MHz. Slice s is
``u_slice_s``: slices 0 and 1 are the west pair (south, north), slices 2 and
3 the east pair.

The ECO revision adds two wait-count flops to each slice, both in the slice's
chain 2. Chains 8s+2 then hold 956 flops and are still not inverted, and
every other chain is as above. That makes 37,960 scan flops, 7,638 in each
slice, and the longest chain takes 956 shift cycles, 9.56 us at 100 MHz.


Hand-off views
--------------

``make handoff`` builds the views of every revision whose final databases
exist, each into ``build/handoff/REVISION``. ``make handoff REVISION=base``
or ``REVISION=eco`` builds one of them. The base revision is read from
``build/slice/final`` and ``build/top/final`` with the sign-off runs
``build/signoff/lrm_slice`` and ``build/signoff/lrm_top``, the ECO revision
from ``build/eco/slice/final`` and ``build/eco/top/final`` with
``build/signoff/lrm_slice-eco`` and ``build/signoff/lrm_top-eco``. Any other
set of folders can be named with ``make handoff-views HANDOFF_SLICE=DIR
HANDOFF_TOP=DIR HANDOFF_OUT=DIR HANDOFF_SIGNOFF_SLICE=DIR
HANDOFF_SIGNOFF_TOP=DIR``. The target never rebuilds a level or a sign-off
run. It takes the folders as they stand and fails if a file is missing.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Folder
     - Files
     - How they are made
   * - ``gds``
     - ``lrm_top.gds``, ``lrm_slice.gds``
     - Copies of the flows' GDS. The top's is merged with the slice's.
   * - ``netlist``
     - ``lrm_top.v``, ``lrm_slice.v``, and ``_power.v`` of each
     - Written from the final databases. The plain netlists leave out cells
       without signal pins, the ``_power`` ones keep every cell with its
       supply pins, for LVS.
   * - ``lef``
     - ``lrm_top.lef``, ``lrm_slice.lef``
     - Abstracts with every used layer blocked over the outline.
   * - ``lib``
     - ``lrm_top_CORNER.lib``, ``lrm_slice_CORNER.lib`` (SS, TT, FF)
     - One session a level and corner in the layout tool's timer, from the
       functional SDC without its driving cells, on the routed tree and
       sign-off's SPEF of that corner. The SDC's derates stay in, so the
       setup and hold arcs carry the level's own 5% of on-chip variation
       (10% on the SRAMs) on its clock tree and input paths. In the slice's
       views the clock-to-output and clock tree arcs came out the same as
       without the derates, so the chip derates those itself. The top's
       reads the slice's Liberty of the same corner. The views of releases
       1.0 and 1.1 were written without the derates, and their check arcs
       carry no on-chip variation.
   * - ``spef``
     - ``lrm_top_CORNER.spef``, ``lrm_slice_CORNER.spef``
     - Sign-off's own extraction of the revision's DEF, copied unchanged
       below a first line that names the DEF and its SHA-256 sum. ASAP7 has
       one set of rules, so sign-off's three corner files of a level hold
       the same extraction (one SHA-256 sum). The files count in ns, pF and
       ohms.
   * - ``sdc``
     - ``lrm_top_MODE.sdc``, ``lrm_slice_MODE.sdc`` (func, shift)
     - The project's constraints read on the final netlist and sign-off's
       SPEF at SS in the timer that sign-off runs, with the tree propagated,
       and written with plain values in ps and fF.
   * - ``pins``
     - ``lrm_top.csv``, ``lrm_slice.csv`` and the same as tables
     - From the final DEF.
   * - ``reports``
     - clock latency, scan chains, drop share, Liberty arcs, supply straps
       and the checks below
     - As named in these notes.

``MANIFEST.txt`` lists every delivered file with its SHA-256 sum. The
folders ``logs`` and ``work`` are not delivered.

A sign-off run is used only after ``flow/handoff/signoff_run.py`` has
accepted it. The script refuses a run without ``report.json`` (one that is
unfinished), a run of another design, a run whose own copy of the layout
(``layout/final.def``) differs from the revision's final DEF, and a run
without a SPEF of the design at each corner. Its record
(``work/signoff_lrm_LEVEL.txt``) keeps the DEF's sum, the SPEF sums and the
run's worst setup at SS and hold at FF in each mode. On the release build it
refused the base slice's run when given the ECO slice's DEF, and the ECO
slice's run at 09:59 UTC, while that run was still going.

Three checks run with every build and stop it when they fail.

* The SDC check reads each delivered SDC and fails on a path (``/opt``,
  ``/work``, ``/var``, ``/tmp``, ``/home``, ``/root``), a ``source``
  command, an environment lookup or a variable. It then reads the SDC into a
  fresh session on the delivered netlist and SPEF, once at SS and once at
  FF. At SS it compares the worst setup and hold slack, overall and on the
  paths from inputs and to outputs, with those of the project's SDC in the
  same session, within 1 ps. At SS it also compares the worst setup slack,
  and at FF the worst hold slack, with sign-off's figure for the same level
  and mode, and it fails on a gap over 2 ps. All eight checks of each
  revision passed, every delivered file matched the project's SDC to the
  last digit, and every gap to sign-off was below 0.001 ps
  (``sdc_check_lrm_LEVEL_MODE_CORNER.txt``). A sign-off record of the base
  slice with its setup raised by 3 ps, 7.994 ps against the 4.994 ps that
  the delivered views read, made the check fail with ``sdc check: FAIL
  setup_func_SS differs from sign-off's by -3.000 ps`` and exit 1.
  ``make handoff-sdc-check HANDOFF_CHECK_SDC=FILE HANDOFF_CHECK_LEVEL=top
  HANDOFF_CHECK_MODE=func HANDOFF_CHECK_CORNER=SS`` checks any other file in
  the same way.
* The pin-order check compares the revision's pin tables with the committed
  ones.
* The drop report refuses sign-off runs whose layout is not the revision's.

The SDC sessions run in the timer that sign-off runs. The layout tool's timer
read the slice's paths to outputs 34.7 ps lower with the same delivered SDC
and views (setup to outputs +28.103 ps against +62.768 ps in ``func`` at SS),
so a check in it could not tell a fault of the views from a difference
between the timers. The sessions also read the kit's clock-gate views with
the held-enable condition taken off the gates' falling arcs
(``flow/common/seq_views.sh``), as sign-off reads them. With the kit's views
as they stand, a gate whose enable is held in ``shift`` passes no clock edge
and the registers behind it go untimed. The slice's delivered ``shift`` SDC
then named another reference pin and read +9,286.9 ps of setup at SS against
sign-off's +8,972.5 ps.

With these sessions the delivered views read exactly sign-off's worst slack
(``sdc_check_*.txt`` against ``report.json`` of each sign-off run).

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 18 18 18

   * - Level
     - Mode
     - Base, setup at SS (ps)
     - Base, hold at FF (ps)
     - ECO, setup at SS (ps)
     - ECO, hold at FF (ps)
   * - slice
     - ``func``
     - +4.994
     - +15.947
     - +13.773
     - +15.945
   * - slice
     - ``shift``
     - +8,972.460
     - +15.947
     - +8,973.073
     - +15.945
   * - top
     - ``func``
     - +8.203
     - +7.058
     - +8.203
     - +7.058
   * - top
     - ``shift``
     - +4,718.894
     - +7.058
     - +4,718.894
     - +7.058

The ECO revision's top has the same layout as the base's, and its worst
setup path (``rec_ready`` into the record FIFO) and worst hold path (into
cache bank 4) lie in the top's own logic. Its sign-off run therefore gave the
same worst slack to the last digit, although it read the ECO slice's views.

The views of the mended design (the verify engine's bound on the match
FIFO mended, the views written with the derates, the top laid out again)
were built in the same way from its sign-off runs, the tops' on commit
703f378 (run record *The tops signed off on the slices' sign-off views*),
and all sixteen SDC checks passed. The slice's figures are those of the
table above. The tops' sign-off reads each slice's views written on the
slice's own sign-off SPEF, as the delivered slice views are, so the
delivered views give sign-off's figures: the top's worst setup at SS in
``func`` +5.280 ps (base) and +5.007 ps (ECO), on ``u_slice_0`` into
``u_regs.read_hold[16]``, hold at FF +6.736 ps in both modes and both
revisions, and setup in ``shift`` +4,719.607 ps. The views that the top's
flow read when the top was laid out are written on the layout tool's
extraction, which reads long wires faster: at SS their clock tree arc is
8.25 ps shorter than in the delivered slice view, their setup arcs 7.8 ps
longer and their clock-to-output arcs 3.8 ps shorter on the mean, by up to
14.2 ps (``hit_location[28]``; ``flow/handoff/liberty_compare.py`` on the
two files).

The delivered views of the base revision took 503 s of sessions and those of
the ECO revision 457 s, one session at a time with four threads (sum of
``logs/times.txt``, 44 steps each). The twelve SDC sessions of a revision
take most of it, 28 to 51 s each. The base revision's ``times.txt`` also
holds an earlier pass without the clock-gate views (it has no ``seq_views``
step), which stopped with exit 1 at the slice's ``shift`` SDC check at SS.
The 503 s count the last run of each step.


Revisions
---------

The block ships in two revisions with the same outline, pins, pin order,
clock tree and supply. These notes measure the base revision and give the
ECO revision's figures where they differ. The ECO revision changes how a
bank arbiter orders the pending insert against probes, as the ECO revision
section of the Neligh-LRM interface states.

At the ports and registers the revisions differ only in behaviour. The
register map, the reset values and every port's timing are the same. In the
ECO revision a probe to the bank of a waiting insert is served in the first
two cycles, so ``INSERT_DROPS`` counts fewer probes and hits can come from
buckets that the base revision would already have rewritten. ``INSERTS``
counts an insert one cycle after its write. No register tells the revisions
apart, so the chip team picks one by the views it integrates.

In the layout only the slice differs. The ECO slice is the base slice with
184 cells added or moved (92 added and 92 moved, besides 198 resized and 25
removed, each listed in the ECO report of the release run), and its abstract
is byte-identical to the base's, so the top's floorplan, routing and clock
tree are the same in both. The top's final DEF is the same file in both
revisions.

The SHA-256 sums of the two manifests differ for the files below.

* Both GDS files (the top's holds the slice's).
* The slice's two netlists and its two SDC files. The SDC differs only in its
  reference pin, which is picked afresh on each netlist.
* The SPEF of both levels. The top's files differ only in the date line of
  sign-off's extraction, because each revision's top has its own sign-off
  run of the same DEF.
* The Liberty views of both levels at all three corners.
* The reports of clock latency, scan chains and drop share, and the slice's
  four SDC checks.

The top's netlists and SDC, both abstracts, the pin tables, the Liberty arc
and supply strap reports, the pin-order reports and the top's four SDC checks
are byte-identical. Once ``make eco`` has built the ECO's databases and
both ECO sign-off runs have finished, ``make handoff`` builds the ECO
revision's views into ``build/handoff/eco`` beside the base's, and ``make
handoff REVISION=eco`` builds them alone.


The 1.5 GHz grade
-----------------

The 1.5 GHz grade of the base revision is a drop-in for the same place in
the chip's floorplan, first released as 1.1. Its top keeps release 1.1's
layout, into which the functional ECO brings the verify engine's bound on
the match FIFO, and its slice keeps release 1.1's layout with its views
written again with the derates. Its figures here come from its sign-off
under the release bars (the slice on commit 9cf3fd7, the top on commit
703f378) and from ``make handoff REVISION=grade_1500`` on that build and
those runs, recorded as *1.5 GHz grade: release 1.1's top with the mends*
and *The tops signed off on the slices' sign-off views*.

* Pins and supply straps are the same. Sign-off's ``frozen`` check compared
  each grade level's final layout with release 1.0's and passed: ports, pin
  shapes, pin order and outline at both levels, and the whole M9 layer at the
  top, which holds the supply straps. Below M9 the top's grid differs: M8
  straps midway between the core's, joined to M7 only, and M7 straps over
  each delay-line half.
* ``clk`` runs at 666 ps in ``func``. ``reg_clk``, the shift mode and every
  port budget in ps are as in release 1.0.
* Power on the workload at the grade's period, as sign-off gives it, is
  764.8 mW in the top's run (``lrm_top_1500``), against 710.8 mW for the
  base revision (``lrm_top``), and 160.4 mW in the slice's own run.
* The top's static drop is 1.621% on ``VDD`` and 1.460% on ``VSS``, and a
  slice's own drop is 0.860%, each at the grade's SRAM powers. The block's
  drop, the top's at a slice plus the slice's own, is 2.48% on ``VDD`` and
  2.21% on ``VSS``, which leaves the chip 0.52% and 0.79% of the
  specification's 3% (0.76% and 1.00% for the base revision), so the
  chip's own drop up to the M9 straps must stay lower than for the base
  revision (``ir_share.txt``).
* The clock's insertion delay at SS, minimum, mean and maximum, is 500.9,
  583.3 and 627.3 ps to the top's registers and 529.7, 604.5 and 629.8 ps
  to the slices' (540.8, 620.3, 662.1 and 565.8, 624.9, 645.5 ps for the
  base revision), and at FF 286.8, 337.4, 366.9 ps and 318.4, 361.3,
  377.9 ps (``clocks_lrm_top_SS.txt`` and ``_FF.txt``).
* The views are written as the base revision's are: at the grade's period,
  on sign-off's SPEF, with the SDC's derates, so that their setup and hold
  arcs carry the level's own 5% of on-chip variation. ``make
  handoff-compare`` set them beside the base revision's views arc by arc
  (``liberty_compare_lrm_LEVEL_CORNER.txt``): at every corner the two views
  of a level have the same pins with the same directions (445 at the top,
  1,153 at the slice) and the same arcs (677 and 2,053).
* All eight SDC checks passed. The top's sign-off reads the slice's views
  written on the slice's sign-off parasitics, as the delivered ones are
  (run record *The tops signed off on the slices' sign-off views*); in
  ``func`` the delivered views read setup +6.915 ps at SS and hold
  +10.008 ps at FF, both as sign-off, and in ``shift`` hold +4.399 ps at
  FF against sign-off's +4.613 ps, on ``scan_in[25]`` into ``u_slice_3``.

Typical-only SRAM views
-----------------------

The kit gives each of the three SRAMs one Liberty file, at the typical corner
(0.7 V, 25 C), and no SS or FF view. The same file therefore stands in at
every corner, and the constraints derate its cells by 10% early and late in
place of the 5% on every other cell and on every net.

.. list-table::
   :header-rows: 1
   :widths: 26 22 12 12 28

   * - Macro
     - Use
     - Count
     - Level
     - Views in the kit
   * - ``fakeram_256x128``
     - index banks
     - 64
     - slices
     - typical only
   * - ``fakeram7_256x256``
     - verify cache
     - 8
     - top
     - typical only
   * - ``fakeregfile_128x64``
     - delay line
     - 2
     - top
     - typical only

Every slack at SS or FF on a path into or out of an SRAM is an estimate, among
them sign-off's worst hold on the top (+7.1 ps at FF in ``func``, cache write
data into bank 4, on the same path in both revisions' sign-off runs). The
SRAMs' power in the drop analyses is the specification's fixed figure per
macro (3, 5 and 1.5 mW), not a model's. Every boundary arc of both Liberty
views starts or ends at a register, except the three combinational arcs of the
top's view from the reset pins (see `Resets`_), which pass through gates and
buffers only (``liberty_arcs_*.txt``). The SRAM views therefore do not enter
the boundary arcs directly. Four inputs of each view have no arc at all. These
are ``scan_en`` and ``test_mode``, which the functional constraints hold at 0,
and the ignored address bits (``reg_addr[1:0]`` on the top, ``csr_addr[1:0]``
on the slice). The kit also ships no layout of these SRAMs. They are empty
cells in both GDS files, sign-off treats them as black boxes, and the chip
must merge their layouts.


What was not checked
--------------------

* The Liberty views were not compared with flat timing of the same netlists,
  and the LEF abstracts were not read by a chip-level router or LVS.
* The Liberty views and the clock latency reports are written in the layout
  tool's timer, which read the slice's output paths 34.7 ps lower than the
  timer that sign-off runs (see `Hand-off views`_). They were not compared
  with the timer that sign-off runs, so their boundary arcs and clock tree
  figures may differ from sign-off's by as much.
* The delivered SDC was compared with the project's SDC at SS only, and with
  sign-off's worst setup at SS and worst hold at FF only. Its reference pins
  are those of SS, where sign-off picks them afresh at each corner, so a port
  path at TT or FF can read differently from sign-off's, even though the
  worst hold at FF agreed. Setup at FF, hold at SS and every figure at TT
  were not compared with sign-off's.
* The delivered SPEF is sign-off's extraction, which has one set of rules
  for every corner. The flow's own extraction is no longer delivered, and
  its difference from sign-off's was not measured on these layouts.
* The drop inside a slice adds two separate analyses, and the chip's own
  drop up to the M9 straps was not analysed. Current density was not judged.
* The hand-off did not run DRC or LVS. Sign-off ran them on the same GDS
  files of both revisions (the SHA-256 sums of the GDS inputs in each run's
  ``report.json`` match the revision's manifest), with the SRAMs as black
  boxes. The netlists with supply pins were not compared with the GDS here.
* ASAP7 has no antenna rules, and the abstracts carry no antenna figures.
* The refusals of ``flow/handoff/signoff_run.py`` were seen for an
  unfinished run and for a run of another DEF. A run of another design and a
  missing SPEF were not tried.
* Everything this list leaves unchecked for the base revision is unchecked
  for the ECO revision too. The ECO revision's views passed the same three
  checks as the base's.
