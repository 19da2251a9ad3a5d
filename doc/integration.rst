Neligh-LRM integration notes
============================

Neligh-LRM is delivered as one hard block, ``lrm_top``, for the chip's
floorplan. It holds four copies of the hardened slice ``lrm_slice``, the
verify cache, the delay line and the rest of the logic, and it is routed up to
M7 with its supply on M8 and M9. The chip sees a rectangle with its streams on
the south edge, its register port and test ports on the north edge, supply
straps on M9 and two clocks. The behaviour at the ports is specified in the
Neligh-LRM interface, which these notes do not repeat.

Figures come from ``make handoff`` on the base revision (reports in
``build/handoff/base/reports``) unless another run is named. Where the ECO
revision differs, its figure is given as well, from
``build/handoff/eco/reports``. The sign-off runs of both levels and both
revisions are recorded in the run record *Both revisions through sign-off*.


Outline and pins
----------------

The outline is 663.0 x 442.0 um. The four slices sit in its corners, each
266.004 x 205.2 um, and the spine between them holds the top's logic and
SRAMs. The west slices are placed mirrored, so that every slice's pin edge
faces the spine.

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
to 439.839 um.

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

Below M9 the grid is as follows. The table was read from the base revision's
final DEFs (``build/top/final/lrm_top.def`` and
``build/slice/final/lrm_slice.def``) by ``flow/handoff/straps.py``. The ECO
revision's top DEF is identical, and its slice DEF gives the same figures.
Pitches are between straps of one net, and a first centre is x for a vertical
strap and y for a horizontal one, from the origin of the top or of the slice.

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
one at the south edge, which is open from x = 275.456 to 382.912 um over the
south pins. Fifty short ``VDD`` M7 straps, every 10.8 um over the slices,
join it to the first wide strap. The other M7 straps over the slices run in
two rows, one for each row of slices (y = 8.6 to 210.6 um and 227.3 to
427.8 um), and the spine's M7 straps run the whole height. Some of the
spine's M5 straps run in pieces, and ten short ones of each net stand 1.08 um
apart between y = 36.5 and 70.0 um.

The straps of one net are joined by a via array wherever they cross. Every
M9 strap meets every wide M8 strap of its net, and the narrow ``VDD`` strap
meets the 26 ``VDD`` M9 straps outside its opening.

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
``flow/handoff/ir_share.py`` (report ``ir_share.txt``) on the sign-off runs
of both levels of each revision, at 0.7 V with the workload's power and the
SRAMs at the specification's figures.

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
``VSS``. The slice figures add two separate analyses (the top draws each
slice's current at one node, and the slice's own run feeds its pins at the
ideal supply), so the drop inside a slice is an estimate. The chip must keep
its own drop, up to the M9 straps, below 0.76% on ``VDD`` and 1.00% on
``VSS`` with the base revision, and below 0.75% and 0.96% with the ECO
revision.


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
hand-off SPEF (``clocks_lrm_top_SS.txt`` and ``clocks_lrm_top_FF.txt``, with
the top and its slices read flat). Clock gates and SRAM clock pins are left
out.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 14 14

   * - Clock
     - Registers
     - Corner
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - ``clk``
     - top, 7,338
     - SS
     - 540.2
     - 616.2
     - 636.4
   * - ``clk``
     - slices, 30,608
     - SS
     - 568.4
     - 622.4
     - 637.3
   * - ``clk``
     - top, 7,338
     - FF
     - 305.1
     - 350.1
     - 367.2
   * - ``clk``
     - slices, 30,608
     - FF
     - 341.4
     - 365.4
     - 373.4
   * - ``reg_clk``
     - top, 86
     - SS
     - 98.9
     - 100.6
     - 101.7
   * - ``reg_clk``
     - top, 86
     - FF
     - 57.9
     - 59.3
     - 60.4

In the ECO revision each slice has two more clocked registers (30,616 in the
four), and their latency moves by 0.4 ps at most, to 568.7, 622.6 and
637.7 ps at SS and 341.5, 365.5 and 373.6 ps at FF. The top's own registers
read the same in both revisions.

The top's Liberty carries the same tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk`` (513.0 and 622.0 ps at SS, 294.2 and
372.2 ps at FF, at zero input slew), which the chip's tree builder can
balance against. The ECO revision's Liberty has the same minimum and a
maximum of 622.3 ps at SS and 372.4 ps at FF. With the sign-off extraction
in place of the hand-off SPEF, the flat clock-arrival check read a mean of
618.9 ps for the top's registers and 631.0 to 633.6 ps for each slice's at
SS (631.1 to 633.8 ps in the ECO revision), in the flat checks of the run
record *Both revisions through sign-off*. The hand-off SPEF therefore puts
the tree a few ps early (see `What was not checked`_).

The slice alone, from its own clock pin with a BUFx4 driver, has a latency of
279.1, 329.8 and 342.0 ps (min, mean, max) at SS and 169.3, 193.2 and 201.2
ps at FF (``clocks_lrm_slice_SS.txt`` and ``_FF.txt``). The ECO slice reads
279.4, 330.0 and 342.3 ps at SS and 169.4, 193.4 and 201.3 ps at FF.


Port timing
-----------

Every port budget counts from the mean clock arrival at the top's own
registers, not from the clock pin. The constraints take the register whose
clock pin is nearest that mean and name its clock pin as the
``-reference_pin`` of every input and output delay. In the delivered SDC that
is ``u_verify.new_window[380]$_DFF_P_/CLK`` for ``clk`` and
``u_regs.u_port_reset.stage_first$_DFF_PN0_/CLK`` for ``reg_clk``, as found
at SS.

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
and an output delay on its outputs. For example, ``in_data`` may reach its
pin up to 290 ps after the edge at which ``clk`` reaches the block's
registers, 616.2 ps after the ``clk`` pin at SS. A staging-buffer register
clocked at that same moment therefore has 290 ps for its clock to output
and its wire, and any skew between its clock and the block's mean comes out
of those 290 ps. On the record stream the block's registers drive
``rec_data`` within 714 - 320 = 394 ps of their edge, less the 21 ps of
setup uncertainty, so the dedup-table block keeps 320 ps for its wire and
setup. The chip therefore clocks both neighbours in step with the block's
mean register latency. The minimum delays of 0 ps mean that no input may
change before that edge.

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
     - 194.9 to 428.8
     - 102.9 to 241.6
     - one ``clk`` period (714 ps)
   * - ``rst_n`` to ``rec_valid``
     - 153.7 to 391.0
     - 82.9 to 225.8
     - one ``clk`` period (714 ps)
   * - ``reg_rst_n`` to ``reg_ack``
     - 139.1 to 418.8
     - 71.0 to 220.5
     - one ``reg_clk`` period (10 ns)

The arcs are positive unate. Their rising delays (up to 458 ps at SS) carry
no event, because each output's register is still in reset when its reset
pin rises. The views of both revisions give the same delays. They were read
by ``flow/handoff/liberty_arcs.py`` from the current views, whose parasitics
are the flow's extraction (the hand-off SPEF), and change when the views are
rebuilt.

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
hand-off netlists by ``flow/handoff/scan_chains.py`` (``scan_chains.txt``)
and agree with the scan shift simulation of the signed-off netlists of each
revision. The table gives the base revision. Each scan flop passes its bit
on from its inverting output, so a chain with an odd number of inversions
returns its data inverted.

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
``build/slice/final`` and ``build/top/final``, the ECO revision from
``build/eco/slice/final`` and ``build/eco/top/final``, and any other pair of
folders can be named with ``make handoff-views HANDOFF_SLICE=DIR
HANDOFF_TOP=DIR HANDOFF_OUT=DIR``. The target never rebuilds a level. It
takes the final folders as they stand and fails if a file is missing. Its
last builds took 119 s for the base revision and 88 s for the ECO revision,
one layout session at a time with four threads (``logs/times.txt``).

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
     - One session a level and corner, from the functional SDC without its
       driving cells and derates, on the routed tree and that corner's SPEF.
       The top's reads the slice's Liberty of the same corner.
   * - ``spef``
     - ``lrm_top_CORNER.spef``, ``lrm_slice_CORNER.spef``
     - Extracted in the same session with the kit's rules and the platform's
       via resistances. ASAP7 has one set of rules, so the three corners'
       files hold the same extraction.
   * - ``sdc``
     - ``lrm_top_MODE.sdc``, ``lrm_slice_MODE.sdc`` (func, shift)
     - The project's constraints read on the final netlist at SS with the
       tree propagated, and written with plain values in ps and fF.
   * - ``pins``
     - ``lrm_top.csv``, ``lrm_slice.csv`` and the same as tables
     - From the final DEF.
   * - ``reports``
     - clock latency, scan chains, drop share, and the checks below
     - As named in these notes.

``MANIFEST.txt`` lists every delivered file with its SHA-256 sum. The
folders ``logs`` and ``work`` are not delivered.

Three checks run with every build and stop it when they fail.

* The SDC check reads each delivered SDC and fails on a path (``/opt``,
  ``/work``, ``/var``, ``/tmp``, ``/home``, ``/root``), a ``source``
  command, an environment lookup or a variable. It then reads the SDC into a
  fresh session on the final netlist at SS and compares the worst setup and
  hold slack, overall and on the paths from inputs and to outputs, with those
  of the project's SDC in the same session, within 1 ps. All four delivered
  files of each revision matched to the last digit, for example setup
  +4.188 ps on the top in ``func`` in both revisions, with hold +28.599 ps in
  the base revision and +28.778 ps in the ECO revision
  (``sdc_check_lrm_top_func.txt``).
  ``make handoff-sdc-check HANDOFF_CHECK_SDC=FILE HANDOFF_CHECK_LEVEL=top
  HANDOFF_CHECK_MODE=func`` checks any other file in the same way.
* The pin-order check compares the revision's pin tables with the committed
  ones.
* The drop report refuses sign-off runs whose layout is not the revision's.

The slack in these sessions differs from sign-off's by a few ps (top setup
+4.2 ps here against +8.2 ps in sign-off at SS), because the sessions use the
hand-off SPEF and the kit's libraries as they stand. Sign-off's figures are
the ones the block is released on.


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
removed, each listed in the ECO report), and its abstract is byte-identical
to the base's, so the top's floorplan, routing and clock tree are the same in
both. In the two manifests the slice GDS, the merged top GDS, the slice's
netlists, SPEF and SDC and both levels' Liberty differ. The slice's SDC
differs only in its reference pin, which is picked afresh on each netlist.
The top's netlists, SPEF and SDC, both abstracts and the pin tables are
byte-identical. Once ``make eco`` has built the ECO's databases, ``make
handoff`` builds the ECO revision's views into ``build/handoff/eco`` beside
the base's, and ``make handoff REVISION=eco`` builds them alone.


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

Every slack at SS or FF on a path into or out of an SRAM is an estimate,
among them sign-off's worst hold on the top (+7.1 ps at FF, cache write data
into bank 4). The SRAMs' power in the drop analyses is the specification's
fixed figure per macro (3, 5 and 1.5 mW), not a model's. Every boundary arc of
both Liberty views starts or ends at a register, except the three
combinational arcs of the top's view from the reset pins (see `Resets`_),
which pass through gates and buffers only. The SRAM views therefore do not
enter the boundary arcs directly. The kit also ships no layout of these SRAMs.
They are empty cells in both GDS files, sign-off treats them as black boxes,
and the chip must merge their layouts.


What was not checked
--------------------

* The Liberty views were not compared with flat timing of the same netlists,
  and the LEF abstracts were not read by a chip-level router or LVS.
* The delivered SDC was compared with the project's at SS only. Its reference
  pins were chosen at SS, where sign-off picks them afresh at each corner.
* The hand-off SPEF comes from the flow's extraction, which reads 5.0% more
  total capacitance on the top and 6.9% more on the slice than sign-off's
  extraction of the same layout, in both revisions. With sign-off's
  parasitics the flat clock-arrival check put the top's registers 2.7 ps and
  the slices' 9 to 11 ps later at SS than the figures above, in both
  revisions. Timing at TT was not checked.
* The drop inside a slice adds two separate analyses, and the chip's own
  drop up to the M9 straps was not analysed. Current density was not judged.
* The hand-off did not run DRC or LVS. Sign-off ran them on the same GDS
  files of both revisions (the SHA-256 sums in its reports match each
  revision's manifest), with the SRAMs as black boxes. The netlists with
  supply pins were not compared with the GDS here.
* ASAP7 has no antenna rules, and the abstracts carry no antenna figures.
* The ECO revision's views are built by ``make handoff`` into
  ``build/handoff/eco``, and the three hand-off checks ran on them and
  passed. Its four delivered SDC files matched the project's SDC to the last
  digit, the pin tables of both levels equal the committed ones, and the
  drop report took the ECO's own sign-off runs. Everything this list leaves
  unchecked for the base revision is unchecked for the ECO revision too.
