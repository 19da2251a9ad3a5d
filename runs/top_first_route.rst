Top first pass to routing
=========================

The top was taken from placement through its clock tree, repair at SS and
FF, global route, antenna repair, detailed route and fill, on the slice's
routed views, and then through a whole sign-off run. It does not close.
Figures are from the flow's stage summaries and that sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS at SS (ps)
     - Hold at SS (ps)
     - Cells
   * - after the tree's repair
     - -463.2
     - -12,417
     - +26.3
     - 33,359
   * - global route
     - -903.9
     - -94,882
     - -25.6
     - 35,960
   * - last detailed route
     - -425.2
     - -52,855
     - +21.3
     - 43,749

The cause is congestion, not the cells. Global route left 2,020 gcells over
capacity in the west logic column, at the mouth of the channel between the
west slices (x 255 to 300 um, y 140 to 290 um), and detailed routing stopped
with 14,123 violations, 86% of them there. The fingerprint exchange (672 bits
to each slice, plus each slice's 168 bits back) and the verify engine's
wide rows share that column. Repair then buffered across the detours: the
top went from 33,359 to 43,749 cells and 21.9% SLVT.

Other misses of the sign-off run (each stands in signoff/pending): the
stream outputs forced low by rst_n (-425 ps, because the reference pin's
633 ps of clock latency stays in a path bounded by set_max_delay
-ignore_clock_latency), IR drop 2.97% on VDD at a delay-line macro fed over
M4 to M5 alone (limit 2%), slew on the fingerprint nets through the
congested column, hold -16 ps on a scan input, and gate simulation, which
failed on the slice_id assertion (since removed).

Next: widen the logic columns or move the exchange registers so the
fingerprint buses cross the verify cache on M5 to M7 as the plan says, and
judge that at global route with no overflow before any detailed route; give
the reset-gated outputs a constraint that counts from the pin, not the tree;
and strap the delay line's grid to M7.

Placement density, tried on a scratch copy of the placement script only:

.. list-table::
   :header-rows: 1

   * - Density
     - Over-capacity gcells at global route
     - Router violations
     - Sign-off setup at SS
   * - 0.6 (committed)
     - 2,020
     - 14,123
     - -295 ps
   * - 0.45
     - 28
     - 1,790
     - -236 ps
   * - 0.35
     - 28
     - 1,910
     - not run

At 0.45 the remaining misses are mostly ``rec_ready`` into the record unit,
M6 at the verify cache's faces and M4 at the delay line's pins. Giving
``rst_n`` and ``reg_rst_n`` a plain input delay on their clock, in place of
the mean-arrival reference, moved the reset-gated outputs from -601 to
-55 ps on the flow's estimate after the tree. Identical detailed routes
gave 7,214, 29,905 and 14,123 violations, so that stage does not repeat
while it is this congested.
