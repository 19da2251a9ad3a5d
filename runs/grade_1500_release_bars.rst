1.5 GHz grade under the release bars, from a fresh clone
========================================================

A fresh clone of commit ff00105, which brings the grade's last repair of the
routed top (run record "1.5 GHz grade: flat timing closed by a last repair
of the routed top"), was built and signed off on this machine with an empty
HOME and an empty build folder, placed so that sign-off's ``lock`` check
compared the locked limits. This is not the release run of release 1.1: it
was started as ``make release``, which on this machine would have ended
past the session's time, and was stopped after the released top's sign-off.
The grade was then signed off by ``make signoff-grade
SIGNOFF_BARS=--release`` in the same clone.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
   * - ``make release``: the released slice, top and ECO slice built from
       the RTL, then ``lrm_slice`` and ``lrm_top`` signed off under the
       release bars; stopped before ``lrm_slice-eco``
     - 22:37
     - 00:40
   * - Beside those sign-offs, in the same clone: ``make GRADE=1500
       slice-gds slice-views`` and ``make GRADE=1500 top-gds``, the grade
       built from the RTL (29 min 37 s)
     - 00:07
     - 00:37
   * - ``make signoff-grade SIGNOFF_BARS=--release``: both grade levels
       found up to date, signed off under the release bars, then the own
       checks on the signed-off outputs
     - 00:41
     - 02:08

Times are UTC, 2026-12-23 to 24. The released sign-offs took 29 min
(``lrm_slice``) and 34 min (``lrm_top``), against 10 and 19 min in the
release run of release 1.0 on another machine; the grade's build shared the
machine with the second.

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
     - release 1.0
   * - ECO slice
     - ``d15d366f9a89``
     - release 1.0 (built, not signed off in this run)
   * - Grade slice
     - ``8e55e7efa424``
     - the grade's slice since its first build
   * - Grade top
     - ``9c2acf63aa94``
     - the layout of the run record on the last repair, built there in a
       scratch folder

Verdicts
--------

::

    SIGNOFF PASS lrm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lrm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lrm_slice_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lrm_top_1500: 31 passed; not applicable: antenna, rebuilt, faults

The released levels' figures equal those of the release run of release 1.0
(setup +4.994 and +8.203 ps, hold +15.947 and +7.058 ps, drop 0.478% and
1.913%, power 149.01 and 710.46 mW).

Each of the four ``report.json`` holds ``"release": true`` and an empty
``not_run`` list, and ``lock`` passed in each. ``frozen`` passed at both
grade levels (5 of 5 items at the top, with M9).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lrm_slice_1500``
     - ``lrm_top_1500``
   * - Setup, ``func``, SS
     - +5.777 ps
     - +7.668 ps
   * - Setup, ``shift``, SS
     - +8,925.7 ps
     - +4,679.4 ps
   * - Hold, both modes, FF
     - +16.186 ps
     - +10.011 ps
   * - Static drop
     - 0.860%
     - VDD 1.621% (at ``u_slice_3``), VSS 1.460% (west delay-line half)
   * - Port skew
     - 15.8 ps
     - 29.1 ps
   * - Power
     - 160.41 mW
     - 764.80 mW
   * - Cells
     - 50,110
     - 44,947
   * - Probes per cycle, latency
     -
     - 15.9842 (99.9%), 12 cycles

Own checks
----------

``make signoff-grade`` ran the own checks on the grade's signed-off outputs
with the grade's constraints, and all passed: utilization 55.86%, channels
11.952 um, SLVT 6.43% at the slice, 25.73% at the top and 9.96% over the
block, scan through all 8 chains of the slice and all 48 of the top, the
slice's chain inputs, the four-state reset, flat timing at SS and FF in both
modes (``func`` setup +0.9 ps on ``in_valid`` into
``u_ingress.newest_beat[9]``, top to slice +10.0 ps; hold +10.0 ps; shift
hold +7.1 ps on ``scan_in[25]`` into ``u_slice_3``), and clock arrival, whose
largest offset is 28.5 ps of 30 (``u_slice_3``, mean 611.7 ps against the
top's 583.2 ps at SS).

Not run
-------

``lrm_slice-eco`` and ``lrm_top-eco`` were not signed off in this clone, and
the released revisions' own checks did not run, since ``make release`` was
stopped after ``lrm_top``. The ECO slice's DEF equals release 1.0's.


Hand-off
--------

``make handoff REVISION=grade_1500`` built the grade's views from this
clone's build and its two grade sign-off runs in 15 min 40 s (02:09 to 02:24)
into ``build/handoff/grade_1500``. Every SDC check (both levels, both modes,
SS and FF) passed. ``ir_share.txt`` reads a block drop of 2.48% on VDD and
2.21% on VSS, leaving the chip 0.52% and 0.79%.

A dry run of ``.ci/run`` on a clean clone of commit 8193d9a ran beside these
steps and passed 27 of 27 in 3,930 s.
