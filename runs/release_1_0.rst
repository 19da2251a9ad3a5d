Release 1.0 sign-off from a fresh clone
=======================================

``make signoff`` ran on a fresh clone of commit 915dab5 with an empty home
folder and an empty build folder, on this machine with eight layout threads.
It rebuilt both levels and the ECO slice from the RTL, signed off the four
configurations one after another and ran the own checks on the signed-off
outputs of each revision. It ran from 02:15:20 to 03:37:38 UTC, 1 h 22 min
17 s of wall time, with a peak of 10.96 GB resident, and make exited with 0.
An earlier run of the same target on a fresh clone of b50b796, whose flows
and configurations are the same, took 1 h 23 min 54 s and gave the same
verdicts and figures.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended at
     - Time
   * - Base slice to GDS and its three timing views
     - 02:17:19
     - 2 min
   * - Top to GDS
     - 02:23:19
     - 6 min
   * - ECO slice, its report, views and the ECO top's GDS
     - 02:34:57
     - 12 min
   * - Sign-off ``lrm_slice``
     - 02:45:23
     - 10 min
   * - Sign-off ``lrm_top``
     - 03:04:03
     - 19 min
   * - Sign-off ``lrm_slice-eco``
     - 03:15:14
     - 11 min
   * - Sign-off ``lrm_top-eco``
     - 03:36:11
     - 21 min
   * - Own checks of both revisions
     - 03:37:38
     - 1.5 min

The three final DEF files (base slice, top, ECO slice) have the same SHA-256
sums as those signed off in the run record *Both revisions through sign-off*
(``6472ef266b20``, ``daf6d3fd8d80`` and ``d15d366f9a89``, first twelve
digits). Every figure in the four sign-off reports equals that record's,
except the RTL simulation's run time.

Verdicts
--------

::

    SIGNOFF OPEN lrm_slice (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN lrm_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF OPEN lrm_slice-eco (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN lrm_top-eco (not signed off): 29 passed; open: levels; not applicable: lock, antenna, rebuilt, faults

Nothing failed but the slice's die-area goal, which is listed in
``signoff/pending``. The slice reads 54,584.0208 um2 against a limit of
54,584 um2, and each top's ``levels`` check reads its slice's OPEN. So the
release is not signed off.

On a fresh clone the ``lock`` check has no locked originals to compare with
and reads N/A with the note "nothing was compared". It passed in the runs of
the record *Both revisions through sign-off*, made in the working checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lrm_slice``
     - ``lrm_slice-eco``
     - ``lrm_top``
     - ``lrm_top-eco``
   * - Setup at SS
     - +5.0 ps
     - +13.8 ps
     - +8.2 ps
     - +8.2 ps
   * - Hold at FF
     - +15.9 ps
     - +15.9 ps
     - +7.1 ps
     - +7.1 ps
   * - Static drop, worst rail
     - 0.478%
     - 0.515%
     - 1.913%
     - 1.913%
   * - Power
     - 149.01 mW
     - 149.09 mW
     - 710.46 mW
     - 710.79 mW
   * - ECO cells added and moved
     -
     - 184 of 250
     -
     -

Own checks
----------

Both revisions passed every own check::

    utilization: PASS 55.64 %, at most 56 %        (ECO: 55.65 %)
    channel: PASS, at most 12 um
    slvt: PASS, at most 28 %
    scan: PASS, 48 chains
    xprop: PASS, in_ready, rec_valid and reg_ack known and at their reset values
    flat timing: PASS    (func at SS: setup +3.3 ps; func and shift at FF: hold +7.0 ps)
    clock arrival: PASS  (largest slice offset 14.8 ps base, 14.9 ps ECO, of 30 ps)

Not run here: ``make handoff`` (its views were built from the working
checkout's databases, which have the same DEF sums), and ``make ci``.
