Top second pass to routing and sign-off
=======================================

The build folder was lost with the machine, so both levels were rebuilt
from the committed scripts first. The slice came back as before (setup
+12.3 ps at SS and hold +16.4 ps at FF on the flow's extraction, 55.6%
utilization, no router violation) and its whole sign-off run on commit
76cb5f8 gave SIGNOFF PASS (28 checks passed, 6 not applicable, 12 min 23 s).
The top then went from its clock tree to GDS in the steps below, each judged
at global route or after the first detailed route before the next run.
Figures are from the flow's stage summaries (flow extraction) unless marked
as sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Global route setup (ps)
     - Router violations
     - Routed setup at SS (ps)
     - Routed hold at FF (ps)
   * - rebuilt as left by the last pass
     - -124.8
     - not run
     - not run
     - not run
   * - SRAM clock branches kept within 40 um of their pins
     - -14.6
     - 1,062
     - -110.4 (no repair)
     - -1.1
   * - east delay-line half 16 nm off the 0.192 um grid
     - -14.6
     - 332
     - -66.2 (no repair)
     - +8.3
   * - rows up to the SRAMs again
     - -35.9
     - 312
     - -35.5 (no repair)
     - +7.3
   * - read mux as a tree across the cache (RTL trial, not kept)
     - -73.6
     - 578
     - -102.7 (no repair)
     - -9.0
   * - repair on extracted wires, routed each round
     - -35.9
     - 0
     - -35.8
     - +12.1
   * - every SRAM clear of M5 tracks (commit 6fa9b84)
     - -40.3
     - 0
     - -28.4, sign-off -31.5
     - +10.2, sign-off +9.4
   * - late gate enables clocked later on routed wires (3f59751)
     - -33.5
     - 0
     - +5.7, sign-off +2.4
     - +10.2, sign-off +6.4
   * - M7 every 5.4 um over the whole die (not kept)
     - not read
     - 0
     - -62.3
     - +10.1
   * - M7 every 3.6 um over the slices, tree evened on routed wires
     - not read
     - 0
     - +5.3
     - +10.2

Clock. The top's tree is built for the top alone, the slices get repeated
feeds, and the root is delayed until the top's registers meet the slices'
insertion. The SRAM clock pins had been hung on the tree by climbing it from
the nearest leaf, and for the north banks the climb ended on the root's net,
which put up to 320 um of wire on the trunk. The registers' arrivals then
spread from 591 to 710 ps on placement estimates and from 607 to 836 ps on
global routes, and the builder's own repair left 311 ps of skew. Bounded to
drivers within 40 um of the pin, the climb leaves the trunk alone, and global
route read -14.6 ps with no overflow.

Pin access. Every SRAM has its pins on one edge, 24 nm squares on M4. Where
an M5 track ran through the pins, the router dropped a via on each and
patched its M4 toward the macro's supply bars 48 nm away, which gave the 283
violations along the east delay-line half (x = 345.6 um). The west half,
whose pin edge falls 4 nm inside a track, had none. Each SRAM is now moved by
under one track so that its pin edge lies there too. The rows that an
earlier pass had cut in front of the pin edges then only pushed the verify
engine's cells into the middle column (312 violations there against 332),
and they were taken out. The remaining violations closed in the rounds of
the repair on extracted wires, which route each round again.

Setup. The last misses were the exchange's payload clock gate, whose enable
is the AND of the four slices' ``own_valid`` (-28.4 ps), the register
read-back, the record FIFO heads and ``u_verify.source_row``. The gate is
clocked about 190 ps before its 704 registers, whose outputs had 77 ps in
hand, so on the routed wires one buffer goes ahead of its clock pin and is
routed before the repair. With that the repair closed the rest.

Power. The first sign-off run of this pass read 3.41% of drop on VDD and
3.24% on VSS against the top's 2%, at the slices' supply nodes. The slices
take their supply through their M6 pins from the top's M7 straps, which ran
every 10.8 um. M7 every 5.4 um over the whole die brought VDD to 2.09% but
cost 68 ps of setup, because the spine's crossings run on M7. M7 every 3.6
um over the slices alone gave 1.92% and 1.85%, with the spine as before.

Clock skew at the port registers. The first sign-off run read 39.9 ps
(13 of 500 port registers over the 35.7 ps bound at SS), the registers of
the tree's late branches among them. Evened on the routed wires with a bound
of 30 ps, the latest of them (``u_ingress.beat_valid``) moved from 40 to 22
ps after the mean of all registers on the flow's extraction, and the spread
from 1% to 99% of the registers' arrivals from 68 to 59 ps.

Checked and not kept: the verify engine's read mux written as a tree that
follows the cache's columns (one RTL trial in a scratch folder) made global
and detailed routing worse, and a detailed route with a 1,200 s time limit
stopped with the same 1,062 violations as the plain route.

Sign-off
--------

The whole run on the final layout (commit ef91850's flow, 21 min 20 s)
gave SIGNOFF PASS with nothing pending. Its lines, in the order they ended:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  crossings    8 of 8 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  bench        16 of 16 items passed, 86 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  macros       15 of 15 items passed, 99 s
   PASS  coverage     3 of 3 items passed, 103 s
   PASS  rtl          6 of 6 items passed, 138 s
   PASS  electrical   13 of 13 items passed, 145 s
   PASS  parasitics   3 of 3 items passed, 147 s
   PASS  slack        42 of 42 items passed, 150 s
   PASS  corners      11 of 11 items passed, 151 s
   PASS  gatesim      24 of 24 items passed, 353 s
   PASS  clocks       16 of 16 items passed, 429 s
   PASS  constrained  19 of 19 items passed, 429 s
   PASS  exceptions   3 of 3 items passed, 430 s
   PASS  sdc          21 of 21 items passed, 430 s
   PASS  routing      6 of 6 items passed, 462 s
   PASS  power        4 of 4 items passed, 471 s
   PASS  mutants      2 of 2 items passed, 525 s
   PASS  lvs          7 of 7 items passed, 586 s
   PASS  ir           2 of 2 items passed, 599 s
   PASS  drc          3 of 3 items passed, 1271 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lrm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its main figures: setup +8.2 ps at SS (``rec_ready`` to the candidate
FIFO's ``head_valid``), hold +7.1 ps at FF (cache write data into bank 4),
port skew 18.7 ps at SS against 35.7, static drop 1.92% on VDD and 1.85% on
VSS against 2%, both at the west delay-line half, worst slew 312.8 ps
against 320 ps, 637.7 mW on the workload at TT, no router, DRC or LVS
marker, 30 of 30 and 20 of 20 mutants caught, coverage 99.8% of lines and
98.8% of branches. The margins on drop and slew are thin.

The slice's whole run (commit 76cb5f8, 12 min 23 s) gave SIGNOFF PASS too,
with 29 of 30 mutants caught. The survivor is the crossbar's insert term of
lane 11, which the top never drives at L = 16, as in the first slice run.

The own checks on the signed-off outputs of both levels (``make own-checks``
with the signed-off folders) passed after one fix to the flat timing script.
Its first run read the port paths 7.0 ps short for setup at SS and 8.1 ps
short for hold at FF, because in the flat design the slices' 30,608
registers joined the mean by which the SDC's reference pin is picked. The
script now narrows that mean to the top's registers, as sign-off reads it.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - flat timing, func at SS
     - setup +3.3 ps; top to slice +6.3 ps, slice to top +29.3 ps
   * - flat timing, func at FF
     - hold +7.0 ps; top to slice +21.9 ps, slice to top +21.8 ps
   * - flat timing, shift at SS and FF
     - setup +4,711 ps, hold +7.0 ps
   * - clock arrival, both levels at SS
     - top registers 618.9 ps, slices 631.0 to 633.6 ps (offset at most 14.8 ps, bar 30 ps)
   * - scan shift through all 48 chains
     - pass (8 chains a slice, 16 top chains)
   * - four-state reset
     - pass; in_ready rose 259 cycles after reset
   * - slice utilization
     - 55.64%
   * - channels
     - 11.95 um on both sides
   * - SLVT share
     - top 23.84%, slice 0%, block 4.29%

Each own check was run once more on a bad input and failed, as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - slice utilization
     - bar lowered to 50%
     - ``utilization: FAIL 55.64 % is over 50 %``
   * - channels
     - bar lowered to 10 um
     - ``channel: FAIL the west channel is 11.952 um wide, over 10 um``
   * - SLVT share
     - bar lowered to 20%
     - ``slvt: FAIL lrm_top is 23.84 % SLVT, over 20 %``
   * - clock arrival
     - bar lowered to 10 ps
     - ``clock arrival: FAIL u_slice_0 registers are clocked 14.6 ps after the top's, over 10 ps``
   * - scan shift
     - slice netlist said to hold 7,635 flops
     - ``scan: chains 0 to 7 hold 7636 flops, the netlist has 7635``, then ``scan: FAIL, 1 faults``
   * - four-state reset
     - top netlist with ``in_ready`` driven unknown as well
     - ``xprop: in reset at 714 ps: in_ready x, rec_valid 0, reg_ack 0``, exit 1
   * - flat timing
     - the first script, with the slices' registers in the reference mean
     - ``flat timing: FAIL setup misses by 7.0 ps at SS in func mode``
   * - route gate
     - a router report with one short, nothing pending
     - ``route gate: lrm_top: FAIL 1 router violations, not listed in signoff/pending``

Last, ``make signoff`` ran on a fresh clone of commit 1c4a565 with an empty
build folder and an empty home: it rebuilt both levels to GDS, gave SIGNOFF
PASS on ``lrm_slice`` (27 passed) and on ``lrm_top`` (29 passed), and every
own check passed on the signed-off outputs, in 45 min 38 s. In that clone the
lock check had nothing to compare against and read not applicable; in the
project's own checkout it passed in both whole runs above.
