Release 1.1 under the release bars
==================================

``make release`` ran on a fresh clone of commit 57cefcf on 2026-12-24, with
an empty home folder and an empty build folder, on this machine, placed
beside the locked originals of the specification's limits so that sign-off's
``lock`` check compared the project's copies with them. The target rebuilt
the released slice, top and ECO slice from the RTL, signed off the four
configurations of release 1.0 one after another with ``signoff run
--release``, where nothing may stand open, ran the own checks on both
revisions, then signed off the two configurations of the 1.5 GHz grade in
the same way and ran the grade's own checks with the grade's constraints.
make exited with 0, after 4 h 46 min of wall time (03:21:49 to 08:08:00 UTC).

To save time on the machine, the grade's two levels were built from the RTL
in the same clone beside the released builds, by ``make GRADE=1500
slice-gds slice-views`` and ``make GRADE=1500 top-gds`` (03:22 to 03:43,
20 min 57 s). ``make release`` then found them up to date. The flows and
inputs are those that ``make release`` would have run, and the grade's DEF
checksums show the same layouts.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Ended at
     - Time
   * - Released slice to GDS and its three timing views
     - 03:27:47
     - 6 min
   * - Released top to GDS
     - 03:45:36
     - 18 min
   * - ECO slice, its report, views and the ECO top's GDS
     - 04:12:14
     - 27 min
   * - Sign-off ``lrm_slice``
     - 04:44:54
     - 33 min
   * - Sign-off ``lrm_top``
     - 05:36:38
     - 52 min
   * - Sign-off ``lrm_slice-eco``
     - 06:05:48
     - 29 min
   * - Sign-off ``lrm_top-eco``
     - 06:57:41
     - 52 min
   * - Own checks of both revisions
     - 07:01:11
     - 3.5 min
   * - Grade's slice and top, found up to date (built beside the released
       builds, 03:22:14 to 03:43:11)
     - 07:01
     - 0
   * - Sign-off ``lrm_slice_1500``
     - 07:26:12
     - 25 min
   * - Sign-off ``lrm_top_1500``
     - 08:06:24
     - 40 min
   * - Own checks of the grade
     - 08:08:00
     - 1.5 min

Times are UTC. The sign-off runs took 25 to 52 min each on this machine,
against 11 to 27 min in the release run of release 1.0 on another machine;
``make handoff REVISION=base`` (05:37 to 05:59) and a sign-off run of two
checks on the grade's top in another clone (04:46 to 04:57, see
`Record of the grade's top`_) shared the machine with some of them.

Layouts
-------

Every final DEF has the SHA-256 sum (first twelve digits) of the layout it
stands for:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF
     - Same as
   * - Released slice
     - ``6472ef266b20``
     - release 1.0
   * - Released top
     - ``daf6d3fd8d80``
     - release 1.0 (the ECO top's DEF is a copy)
   * - ECO slice
     - ``d15d366f9a89``
     - release 1.0
   * - Grade slice
     - ``8e55e7efa424``
     - the grade's run under the release bars on a clone of ff00105
   * - Grade top
     - ``9c2acf63aa94``
     - the same run

Verdicts
--------

::

    SIGNOFF PASS lrm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lrm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lrm_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lrm_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS lrm_slice_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lrm_top_1500: 31 passed; not applicable: antenna, rebuilt, faults

Each of the six ``report.json`` holds ``"release": true`` and an empty
``not_run`` list, and ``lock`` passed in each. ``frozen`` passed at both
grade levels and at both ECO levels; the base configurations freeze
nothing. The top grade's drop is 1.621% on ``VDD`` at ``u_slice_3`` and
1.460% on ``VSS`` at the west delay-line half; it gave 15.9842 probes a cycle
(99.9%) and a latency of 12 cycles. Every figure in the table below of the four released
configurations equals release 1.0's release run, and every figure of the
grade its run on commit ff00105.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lrm_slice``
     - ``lrm_top``
     - ``lrm_slice-eco``
     - ``lrm_top-eco``
     - ``lrm_slice_1500``
     - ``lrm_top_1500``
   * - Setup, ``func``, SS
     - +4.994 ps
     - +8.203 ps
     - +13.773 ps
     - +8.203 ps
     - +5.777 ps
     - +7.668 ps
   * - Setup, ``shift``, SS
     - +8,972.5 ps
     - +4,718.9 ps
     - +8,973.1 ps
     - +4,718.9 ps
     - +8,925.7 ps
     - +4,679.4 ps
   * - Hold, both modes, FF
     - +15.947 ps
     - +7.058 ps
     - +15.945 ps
     - +7.058 ps
     - +16.186 ps
     - +10.011 ps
   * - Static drop (worst rail)
     - 0.478%
     - 1.913%
     - 0.515%
     - 1.913%
     - 0.860%
     - 1.621%
   * - Port skew
     - 13.1 ps
     - 18.7 ps
     - 13.2 ps
     - 18.7 ps
     - 15.8 ps
     - 29.1 ps
   * - Power
     - 149.01 mW
     - 710.46 mW
     - 149.09 mW
     - 710.79 mW
     - 160.41 mW
     - 764.80 mW
   * - Cells, routed
     - 49,455
     - 43,445
     - 49,522
     - 43,445
     - 50,110
     - 44,947
   * - Die area
     - 54,584.02 um2
     - 293,046.00 um2
     - 54,584.02 um2
     - 293,046.00 um2
     - 54,584.02 um2
     - 293,046.00 um2

Own checks
----------

Every own check passed. Released revisions, as in release 1.0: utilization
55.64% (ECO 55.65%), channels 11.952 um, SLVT 23.84% at the top, 0% in the
slice and 4.29% over the block, scan through all 8 chains of the slice and
all 48 of the top, the slice's chain inputs, the four-state reset, flat
timing at SS and FF in both modes (``func`` setup +3.3 ps, hold +7.0 ps), and
clock arrival with the largest offset 14.8 ps (ECO 14.9 ps).

The grade, with its constraints, as in its earlier run on commit ff00105:
utilization 55.86%, channels 11.952 um, SLVT 6.43% at the slice, 25.73% at
the top and 9.96% over the block, scan through all 8 and all 48 chains, the
chain inputs, the four-state reset, flat timing (``func`` setup +0.9 ps on
``in_valid`` into ``u_ingress.newest_beat[9]``, top to slice +10.0 ps, hold
+10.0 ps; ``shift`` hold +7.1 ps on ``scan_in[25]`` into ``u_slice_3``), and
clock arrival with the largest offset 28.5 ps of 30 (``u_slice_3``, mean
611.7 ps against the top's 583.2 ps at SS).

Record of the grade's top
-------------------------

``runs/signoff.csv`` held the grade top's figures of an earlier layout
(setup +4.93 ps). ``signoff run signoff/lrm_top_1500.toml --only
slack,placement --record -j 4`` ran on another clone, of commit 37c0d51,
whose grade build was this clone's, and gave setup +7.668 ps, hold
+10.011 ps and 6,397.47 um2 of cells, which were committed in df8e5ec. The
release run's ``record`` check compared with the earlier figures, within 2%
of the period.

Hand-off and the grade's Liberty
--------------------------------

``make handoff REVISION=base`` built release 1.0's base views from this
clone's build and its ``lrm_slice`` and ``lrm_top`` sign-off runs (05:37 to
05:59, 22 min 50 s, beside the ECO sign-offs), and after the release run
``make handoff REVISION=grade_1500`` built the grade's from its two grade
sign-off runs (08:29 to 08:44, 15 min 14 s). Every SDC check of both
revisions, both levels, both modes and SS and FF passed; the top's ``func``
check at SS read setup +8.203 ps as sign-off did. The grade's six Liberty
files are byte for byte those built on the clone of ff00105 (run record
"1.5 GHz grade under the release bars, from a fresh clone").

``make handoff-compare HANDOFF_DIR=...`` with the comparison script of
commit 9934f61 then set the grade's views beside the base revision's, level
by level and corner by corner. Both levels have the same pins and the same
arcs at every corner; the figures are in the integration notes' section on
the grade. The script stopped with exit status 1 on a Liberty file cut short
and on two views of different cells.

Not checked here
----------------

The antenna rules (the kit has none) and device-level LVS (the kit has no LVS
deck, and sign-off traced the metal to the cells' pins). The SRAMs are
black boxes with typical views only.
