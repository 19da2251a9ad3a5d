Match FIFO bound and derated views
==================================

Two faults of the released design were mended on 2026-12-24, and the top
was laid out and signed off again with both mends. Figures are from the
flow's stage summaries (its exact extraction) unless marked as sign-off.

The verify engine's bound
-------------------------

The verify engine issued a comparison slot only while the match FIFO had
two free entries beyond a record held in the engine's record register
(``match_free >= 2 + record_valid``), so it stopped comparing with seven of
eight records stored, and the eighth verification under back-pressure fell
behind and ended with reason *lag*. The bench's ``match_fifo`` run (ten
true repeats of indexed windows with ``rec_ready`` low) failed on the base
RTL with "verification 8 at 13882 ended with reason 4 while the match FIFO
had room for its record". The bound is now one free entry beyond a held
record. A length record that a slot in flight makes is written to the
record register without waiting; that register is then free, because a
record held when the slot was issued found a free entry on the next edge,
every slot takes more cycles than that from issue to update, and two length
records of one match lie 16,384 bytes apart.

The run passes after the mend on the base, ECO and grade RTL, and fails
before it on all three (``make check-match-fifo``, run once on the old bound
with the mended file set aside). Sign-off's bench check takes twelve runs
at most and each top configuration holds twelve, so the run is the
project's own step in CI and an extra bench of the three top
configurations, which coverage and mutants count outside the release bars.
With thirteen runs in ``design.json`` sign-off's ``design`` check failed
("13 runs (at most 12)"), and all thirteen passed its ``bench`` check.

The views' check arcs
---------------------

The slice's views for the top and the delivered Liberty of both levels were
written from the functional SDC with its derates taken out, so their setup
and hold arcs left out the level's own 5% of on-chip variation. They are
now written with the derates kept. On the released slice's database, the
views written both ways were set beside each other with
``flow/handoff/liberty_compare.py`` (worst entry of each arc, new less old):

.. list-table::
   :header-rows: 1

   * - Arcs
     - SS, mean
     - SS, largest
     - FF, mean
     - FF, largest
   * - setup, 901
     - +27.6 ps
     - +58.5 ps
     - +15.8 ps
     - +32.0 ps
   * - hold, 901
     - +25.5 ps
     - +35.0 ps
     - +14.6 ps
     - +19.3 ps
   * - clock to output, 247
     - 0
     - 0
     - 0
     - 0
   * - clock tree path, 2
     - 0
     - 0
     - 0
     - 0

The minimum period arc went from 659.8 to 701.8 ps at SS (grade's slice:
656.0 ps), and the minimum pulse width arc rose by 36.2 ps.

The top's layout
----------------

The top was first synthesized anew from the mended RTL on the new views,
and the released flow then missed. Each run below went to the routed stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Routed setup
     - Routed hold
     - Worst paths
   * - mended RTL, new views
     - -33.5 ps
     - +10.2 ps
     - ``rec_ready`` into the record FIFOs' heads, captured up to 100 ps
       before the mean arrival that the port budget counts from
   * - the same, late leaves on global routes (the grade's step)
     - -38.3 ps
     - +10.1 ps
     - the same
   * - the same, also the grade's record selects and port register clocks
     - -66.9 ps
     - +10.0 ps
     - not read
   * - mended RTL, old views
     - -60.1 ps
     - +10.4 ps
     - the verify cache's read into ``source_row``
   * - frozen RTL, new views
     - +6.5 ps
     - -2.1 ps
     - hold of one scan input in the verify engine

One changed comparator moved the whole top's closure by 40 to 60 ps either
way, so the layout is placed and routed from the top's RTL as frozen at
commit 76cb5f8 (``flow/top/frozen/lrm_verify.patch`` takes the mend back on
a copy), and the mend enters the routed top as a functional ECO
(``flow/top/functional_eco.tcl``). ``flow/eco/patch.py`` compared the routed
netlist with the netlist of the mended RTL over 9,744 endpoints: 72 differed,
all in the engine's slot issue, and one inverted net with 5 added cells, 2
moved loads and 2 removed cells mended them all (0 endpoints differ after
the patch). The stage then repairs the routed top as the routed stage does.

The first ECO stage left +5.6 ps of setup and +10.3 ps of hold, and its
sign-off run (``signoff run --release``) failed on two checks of 30: setup
-4.8 ps on ``u_slice_3/hit_lane[2]`` into
``u_candidate.candidate_location[28]``, which the flow read at +6.3 ps, and
slew on 46 scan-enable pins of the verify engine at up to 0.378 ns against
0.32 ns, on a tree whose slew case analysis hides from repair. Hold read
+6.8 ps. The stage now repairs the trees of ``scan_en`` and ``test_mode``
with both inputs free and a tenth of each limit in hand, as the grade does
on global routes, and aims its setup repair 12 ps past zero.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - Flow: setup, hold
     - Sign-off
   * - edit, route, routed repair at 5 ps
     - +5.6 ps, +10.3 ps
     - whole run: FAIL on slack (-4.8 ps) and electrical (46 pins)
   * - also the case ports' trees, repair at 12 ps, the grade's late
       registers
     - +6.7 ps, +10.3 ps
     - slack and electrical only: electrical passed, setup -4.4 ps on the
       same path
   * - the case ports' trees, a leaf of non-port registers one step later,
       repair at 12 ps (the stage as committed)
     - +6.7 ps, +10.3 ps
     - whole run (``--release``): FAIL on slack alone, 29 checks passed;
       setup -4.367 ps on the same path, hold +6.736 ps; DEF
       ``14d7aee50abe``. ``lrm_top-eco`` (slack, electrical, clocks and
       frozen): setup -7.771 ps, 11 endpoints; the others passed

The path's capture leaf was moved by neither late-leaf step, and the
repair found no gain on it (``candidate_location[28]`` at +5.8 and +6.7 ps
on the flow's wires).

The grade
---------

The grade's top, laid out the same way (frozen RTL, new views, its last
repair of the slices' inputs, then the functional ECO of 4 cells, 2 moved
loads and 3 removed cells, in the first version of the stage), left -39.5 ps
of setup (``rec_ready`` into the record FIFOs) and +10.1 ps of hold, and
paths through the slices' pins read -22.2 ps after its last repair. Laid
out from the mended RTL instead, it had left -23.9 ps. It was not signed
off, and ``signoff/pending`` lists it.

One more attempt on the grade's top, on 2026-12-25: its record FIFOs'
heads, pointers and counts and the record register stood up to 306 um north
of the south edge where ``rec_ready`` enters (the base top's within
264 um, the two heads' means at 48 and 121 um), and ``rec_ready`` reached them through four
buffers in a row. Those 343 registers were put in an inclusive region over
the spine's southern 80 um ahead of global placement. The placer left them
along the region's northern edge, pulled by the FIFO entries and the
candidate stage, and the south end's crowding moved the miss to the
ingress: after the tree's repair setup read -138.5 ps (-60.8 ps before) and
on global routes -110.4 ps with -33,204 ps in all (-85.1 and -17,896 ps
before), worst ``u_candidate.candidate_position[2]`` into
``u_record.rec_data[123]`` and ``in_data`` into ``u_ingress.newest_beat``.
The region was dropped and is not in the tree.

The grade's slice, whose layout is release 1.1's (DEF ``8e55e7efa424``),
was signed off again on commit 1d347b4 on 2026-12-25 under ``--release``:
``SIGNOFF PASS lrm_slice_1500: 30 passed``, setup +5.777 ps at SS and hold
+16.186 ps at FF, as in release 1.1.

Sign-off and own checks of the last layout
------------------------------------------

Run on commit a43c702 on 2026-12-24, one whole run at a time under
``--release``: ``lrm_slice`` SIGNOFF PASS (29 checks, +4.994 ps, +15.947
ps), ``lrm_slice-eco`` SIGNOFF PASS (30 checks, +13.773 ps, +15.945 ps),
``lrm_top`` SIGNOFF FAIL on slack alone::

    FAIL  slack        41 of 42 items passed, 174 s
            fail setup/func/SS: -0.004367 ns (at least 0), u_slice_3/hit_lane[2] to u_candidate.candidate_location[28]$_DFF_P_/D; 1 of 20731 endpoints miss, by 0.004367 ns in all
    SIGNOFF FAIL lrm_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

The own checks on its outputs passed but for flat timing, which read the
same path at -12.1 ps at SS (slice to top), top to slice +25.7 ps and top to
top +17.0 ps; clock arrival offset at most 14.8 ps of 30. The own checks
were not run on the ECO revision, and the hand-off views were not built.
