ECO slice: margin on the arbiter paths, and the patch on the routed base
========================================================================

The ECO lets a probe win against the pending insert unless the insert has
waited two cycles. Its RTL change is the patch in ``eco/``. The layout change
is the stage in ``flow/eco/`` on the routed base slice of commit 76cb5f8,
whose database was rebuilt here with the same DEF checksum as the signed-off
one (``6472ef26...``). All slacks below are the flow's own extraction at SS
(setup) and FF (hold), unless a line says placement estimate.

Margin of the base
------------------

We first timed the base's arbiter paths on the routed base database:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst setup slack
   * - pending insert registers to the SRAM address, write and enable pins
     - +60.0 ps (``gen_bank[8]`` ``addr_in[2]``)
   * - bank request valid bits to the SRAM enable pins
     - +139.8 ps (``gen_bank[13]`` ``ce_in``)
   * - request valid bits to any endpoint (the slice counters)
     - +73.7 ps

So the ECO can add about one gate and its wire to the select of the SRAM
address multiplexer, and no more. The SRAM clocks come about 90 ps before the
registers' (useful skew for the read path), which is where the margin went.

What the first patches showed
-----------------------------

The first RTL patch wrote the arbiter as the specification states it. Synthesis
then folded the sixteen per-bank conditions into one select,
``pending_valid && (pending_due || !request_valid[pending_bank])``, and used it
for the decode of every bank. That puts a 16:1 choice of the request valid
bits, gathered from all sixteen bank channels, in front of every SRAM address
pin. The patch was 43 cells, and its placement estimate read -452.5 ps on
``gen_bank[8]`` ``addr_in[1]``: 400 ps of new logic and wire on a path with
60 ps to spare. No sizing closes that, so we changed the patch's form, not the
base:

* Each bank's permission ``insert_allowed`` is a kept net in the patch, so the
  select stays per bank and next to the bank's own request register.
* The wait count's high bit is the due flag (the count never passes 2 while
  the insert waits), so no gate sits between that register and the arbiters.
* ``INSERTS`` counts in the cycle after the write, from the count's value 3,
  so its 32-bit adder starts from a register. Counting at the write put the
  16-input OR of the grants in front of the adder: -704 ps routed.
* ``insert_dropped`` is the base's term gated by the due flag.

With these, the routed patch read -363 ps before repair (unsized x1 cells on
the due flag's fan-out of 17 and on the new selects), and the routed repair
closed it. The first repair padded 218 hold endpoints that were already met,
with 100 buffers, which took the count to 278 of 250. The ECO's repair now
skips hold padding; hold is read after it and was not worse.

The base layout was therefore not changed for the ECO: its arbiter paths
carry the per-bank patch.

The patch
---------

``flow/eco/patch.py`` simulates the routed base netlist and the netlist
synthesized from the patched RTL on the same random register states, and
moves loads of base nets to nets of the new netlist until every endpoint
agrees. A move counts only where the new netlist itself drives those
endpoints from that net, so the patch keeps the new netlist's structure. It
then copies the new nets' fan-in cones down to nets that the base already has.

Random vectors with independent bits missed two rare cases. With 2,048
uniform vectors, the stage's own check passed but the equivalence check
failed on ``csr_rdata`` (a carry into the high bits of ``INSERTS`` needs many
ones at once, and the patch had left part of the counter's carry chain on the
old event). A quarter of the vectors are now dense and a quarter sparse for
every leaf at once, and the routed ECO slice is proved equal to the patched
RTL (``make eco-equivalence``, EQUIVALENT).

The first routed result also moved two clock buffers by 0.05 and 0.11 um,
which the sign-off ``frozen`` check found. The repair now holds every clock
tree cell in place and size. Sign-off read the new scan hop from the second
wait-count flop to its successor, which sits on another clock leaf, at
-4.8 ps of hold at FF where the flow's own timing read +37.6 ps, so that hop
now has a hold buffer (+28 ps in the flow).

On the final ECO database the two views agree on that hop. Sign-off reads
+82.2 ps of hold at FF from ``u_master.pending_wait[1]`` to the scan input of
``u_crossbar.exchange_fp[635]``, and a layout session that reads sign-off's
FF parasitics reads +82.3 ps, with FF loaded alone or with SS beside it.
Where the earlier gap of 42 ps came from, before the buffer, was not traced.

Result
------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Added
     - Moved
     - Resized
     - Removed
   * - Patch, placed beside the arbiters
     -
     -
     - 89
     - 0
     - 0
     - 25
   * - Routed, before repair
     - -363.0
     - +16.4
     - 89
     - 0
     - 0
     - 25
   * - Repaired and filled (final)
     - +8.3
     - +16.4
     - 92
     - 92
     - 198
     - 25

The bound is 250 cells added or moved per slice, and the ECO has 184
(``build/eco/slice/reports/eco_report.txt`` lists each cell). The 92 added
cells are 86 logic cells of the patch, the two wait-count flops, a hold
buffer on the scan hop behind them and three buffers of the repair. The
flops are scan flops on the pending insert's ungated clock leaf
(``clknet_leaf_112_clk``), placed beside ``u_master.pending_valid`` and
stitched into its chain behind it. Moved cells are neighbours shifted by the
legalizer for resized cells. The router found no violation, and the slice's
abstract is byte-identical to the base's. The ECO slice's whole sign-off run
is in the record of both revisions' sign-off: setup +13.8 ps, hold +15.9 ps,
and its ``frozen`` check found no change to ports, pins, pin order, outline
or clock tree.
