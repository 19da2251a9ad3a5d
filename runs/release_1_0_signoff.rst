Release 1.0 under the release bars
==================================

``make release`` ran on a fresh clone of commit 1f7b186 on 2026-12-23, with
an empty home folder and an empty build folder, on this machine with eight
layout threads. The clone was placed beside the locked originals of the
specification's limits, so that sign-off's ``lock`` check compared the
project's copies with them. The target rebuilt both levels and the ECO slice
from the RTL, ran the four configurations one after another with
``signoff run --release``, where nothing may stand open, and then the own
checks on the signed-off outputs of each revision. It ran from 08:46:38 to
10:25:01 UTC, 1 h 38 min 23 s of wall time, with a peak of 10.74 GB
resident, and make exited with 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended at
     - Time
   * - Base slice to GDS and its three timing views
     - 08:49:14
     - 3 min
   * - Top to GDS
     - 08:56:01
     - 7 min
   * - ECO slice, its report, views and the ECO top's GDS
     - 09:08:57
     - 13 min
   * - Sign-off ``lrm_slice``
     - 09:20:08
     - 11 min
   * - Sign-off ``lrm_top``
     - 09:46:47
     - 27 min
   * - Sign-off ``lrm_slice-eco``
     - 09:59:53
     - 13 min
   * - Sign-off ``lrm_top-eco``
     - 10:23:35
     - 24 min
   * - Own checks of both revisions
     - 10:25:01
     - 1.5 min

The sign-off runs took longer than in the earlier fresh-clone run of
``make signoff`` (runs/release_1_0.rst), because hand-off sessions and the
grade's timing sessions ran beside them with four threads each. The layouts are the same: the three final DEF files have the SHA-256
sums of every earlier sign-off (``6472ef266b20`` base slice,
``daf6d3fd8d80`` top, ``d15d366f9a89`` ECO slice, first twelve digits).

Verdicts
--------

::

    SIGNOFF PASS lrm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lrm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lrm_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lrm_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Every ``report.json`` holds ``"release": true`` and an empty ``not_run``
list. The ``lock`` check passed in all four (``0 of 9 locked files are
missing or changed``, ``0 pending rows are not on the locked list``). The
release bars turned up nothing that the ordinary runs had not: the checks
that read N/A are those without anything to judge (ASAP7 has no antenna
rules, no view is listed as rebuilt, no fault is listed, the base
configurations freeze nothing, and the slice holds no hardened block).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lrm_slice``
     - ``lrm_top``
     - ``lrm_slice-eco``
     - ``lrm_top-eco``
   * - Setup, ``func``, SS
     - +4.994 ps
     - +8.203 ps
     - +13.773 ps
     - +8.203 ps
   * - Setup, ``shift``, SS
     - +8,972.5 ps
     - +4,718.9 ps
     - +8,973.1 ps
     - +4,718.9 ps
   * - Hold, both modes, FF
     - +15.947 ps
     - +7.058 ps
     - +15.945 ps
     - +7.058 ps
   * - Static drop (worst rail)
     - 0.478%
     - 1.913%
     - 0.515%
     - 1.913%
   * - Power
     - 149.01 mW
     - 710.46 mW
     - 149.09 mW
     - 710.79 mW
   * - Die area
     - 54,584.02 um2
     - 293,046 um2
     - 54,584.02 um2
     - 293,046 um2
   * - ECO cells
     -
     -
     - 184
     -

Own checks
----------

Every own check passed on both revisions. Base revision: utilization
55.64%, channel 11.952 um, scan through all 8 chains of the slice and all
48 of the top, the four-state reset, flat timing at SS and FF in both modes
(setup +3.3 ps, hold +7.0 ps in ``func``), and clock arrival with the
largest offset 14.8 ps. ECO revision: utilization 55.65%, flat setup
+3.3 ps and hold +7.0 ps, largest clock arrival offset 14.9 ps.

Flat timing in shift mode was also run once with the clock gates' views
that sign-off reads (no held-enable condition on the gate's clock arc), on
the base revision's signed-off outputs. Its four summaries equalled those
with the kit's views line for line, so the check keeps the kit's views.

The worst path of each configuration, mode and corner, the worst drop spots
and slew pins, and what limits each, are in runs/worst_paths_1_0.rst.

Hand-off
--------

``make handoff`` built both revisions' views from this run's build and its
sign-off runs, with the hand-off flow of commit fa1bade, whose views carry
sign-off's own parasitics. The base revision took 4 min 22 s. The slice's
straps report was built again after commit bf1ab9b, which gave it its M6
layer; no other view changed. Every SDC check
of both levels, both modes and both corners agreed with sign-off's worst
slack to 0.001 ps, for example setup +8.203 ps and hold +7.058 ps on the top
in ``func``, and +8,972.460 ps of setup on the slice in ``shift``. The
integration notes give the views and their checks.

Not checked here
----------------

The antenna rules (the kit has none) and device-level LVS (the kit has no LVS
deck, and sign-off traced the metal to the cells' pins). The SRAMs are
black boxes with typical views only.
