1.5 GHz grade: the record stream on the mended top
==================================================

The grade's top, laid out from the frozen RTL on the slice's derated views
and brought to the match FIFO mend by the functional ECO, missed setup by
38.8 ps on the flow's exact extraction and by 53.9 ps on sign-off's (the
slices' clock trim reads it there), all of it on ``rec_ready`` into the
record registers. These runs of 2026-12-25 took the miss to 17.8 ps and
20.3 ps. Every run below started from the same synthesis and floorplan
(rebuilt first and equal to the stage summaries of 2026-12-24 up to the
routed stage), at four threads, in clones of main. Figures are the flow's
stage summaries unless marked.

Where the time went
-------------------

``rec_ready`` enters at the south edge (x 332 um) and picks the next value
of 343 registers: both FIFOs' heads, their pointers, counts and flags, and
the output register. The port budget counts from the registers' mean clock
arrival, about 620 ps at SS, and a port path gets no credit for the tree
that its reference and capture registers share, so on-chip variation takes
about 60 ps of the 346 ps that the input delay leaves. Placement on ideal
clocks read the worst of these paths at -8.7 ps, and the tree took it to
-60.8 ps.

On the routed top the FIFOs' pointers and counts stood 250 to 310 um north
of the pin, drawn towards the candidate stage, and ``rec_ready`` reached
them through nine cells in a row up the middle column. Synthesis fans
``rec_ready`` out through inverters, which the placer set in the middle of
their loads (the first 77 um north of the pin, the next ones at 177 um), so
even a head register 35 um from the pin was reached through ten cells
(248 ps).

The scripted ECO that moves each late record register's select beside it,
written for a top where two selects stood apart, moved 351 cells here, and
setup went from -47.9 ps to -71.0 ps on the routed stage.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Routed stage
     - Last stage
     - Sign-off extraction
   * - as built on 2026-12-24
     - -85.1 / -17,896
     - -71.1
     - -38.8 (functional ECO)
     - -53.9
   * - placement times the stream ports 60 ps later
     - -111.6 / -42,382
     - not routed
     -
     -
   * - wide rule on late nets at global route
     - -91.1 / -17,367
     - not routed
     -
     -
   * - control registers held at y 100 to 180 um
     - -179.9 / -34,578
     - not routed
     -
     -
   * - control registers held at y 20 to 100 um
     - -156.2 / -29,456
     - not routed
     -
     -
   * - control registers held at y 40 to 120 um
     - -49.8 / -8,009
     - -66.3
     -
     -
   * - the same, output registers also held south
     - -204.2 / -56,074
     - not routed
     -
     -
   * - the select ECO kept only where it gains, no region
     - -85.1 / -17,896
     - -50.9
     - not run
     -
   * - region at y 40 to 120 um, the select ECO kept only where it gains
     - -49.8 / -8,009
     - -22.4
     - -22.4 (functional ECO)
     - -27.7
   * - the same, and late port registers
     - -49.8 / -8,009
     - -22.4
     - -17.8 (late registers)
     - -20.3
   * - the region, and ``rec_ready``'s inverter tree replaced at placement
     - -79.3 / -8,646
     - -85.6 before repair
     - stopped
     -

The first rows are global routes (WNS / TNS in ps). The region holds the
30 control registers (the FIFOs' ``tail``, ``second``, ``count``,
``several`` and ``head_valid``, and ``rec_valid``) in the middle column
between the verify cache's SRAM columns. Results moved by up to 150 ps
between nearby regions, so only the one that routed well was kept, and its
bounds are derived from the SRAMs (within 40 um of the cache's lower
edge); written that way, the placement came out byte for byte the same.

The select ECO now runs as a trial and is taken back with its wires when
the worst setup slack does not gain. On both layouts it was taken back.

The late-register stage gives the record registers that miss, on each clock
leaf, a leaf buffer of their own, 20 to 40 ps later. A port register must
stay within 28 ps of the mean (sign-off's bound is 33.3 ps at SS), so a
buffer whose port registers end past that is taken out again: of 34
buffers, 13 went. A first version kept every buffer and gained 3 ps, but
put a port register 40.8 ps after the mean.

A second pass that put the 13 buffers taken out back as BUFx16f, which is
faster, kept 9 of them: total negative slack went from -1,351 ps to
-478 ps, but the worst setup from -17.8 ps to -19.7 ps on the flow, and
sign-off's extraction read -20.3 ps either way, so it was not kept. A
second region for the head registers, beside the first, failed
legalization. Tried and dropped on routed databases, of the build of
2026-12-24 (its functional ECO at -50.7 ps on the flow's plain extraction)
or of the runs above: clocking every register of the record unit later as
a group, the FIFOs' entries behind their clock gates too, moved the mean
arrival 9 ps later and the port budget with it (-71.6 ps); routing
``rec_ready``'s tree on M6 and M7 then read 3.5 ps worse; a tree of our own
for ``rec_ready`` along the middle column read -220.4 ps, and -104.2 ps with
a buffer for each band (-92.4 ps after repair); the same tree left to
repair from a plain net read -148.6 ps after repair; and separate drivers
for the registers within 90 um of the pin read -76.9 ps after repair.

Sign-off
--------

Commit 17a3d49 rebuilt the grade's top in main with the flow summaries
above, and ``signoff run signoff/lrm_top_1500.toml --only
slack,clocks,electrical`` read::

    PASS  electrical   13 of 13 items passed, 150 s
    OPEN  slack        41 of 42 items passed, 150 s
            fail setup/func/SS: -0.022122 ns (at least 0), rec_ready to u_record.u_candidate_fifo.tail[3]$_DFF_P_/D; 186 of 20698 endpoints miss, by 2.122 ns in all
    PASS  clocks       16 of 16 items passed, 432 s
    figures: period_ns=0.666 setup_slack_ns=-0.022122 hold_slack_ns=0.006226

Hold is +6.2 ps at FF. The rest of sign-off was not run.

What is left
------------

The worst paths are still ``rec_ready`` into the candidate FIFO's pointer
and into head and output registers near the pin, which the synthesized
inverter tree reaches through the middle of the column. Replacing that tree
at placement moved the miss to the candidate stage. The grade's top is not
signed off and stays in ``signoff/pending``. Its own checks and hand-off
views were not built.
