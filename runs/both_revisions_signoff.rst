Both revisions through sign-off
===============================

Whole sign-off runs of the four configurations, one at a time with
``--record``, on the layouts that ``make`` builds from commit 31f2f33:
the base slice and top (the databases signed off before, rebuilt here with
the same DEF checksums), the ECO slice from the stage in ``flow/eco/``, and
the top with the ECO slice in place. The slice is judged by its own bench
now, and the top by the bench with one generator per process.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lrm_slice``
     - ``lrm_slice-eco``
     - ``lrm_top``
     - ``lrm_top-eco``
   * - Verdict
     - OPEN (goals)
     - OPEN (goals)
     - OPEN (levels)
     - OPEN (levels)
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
   * - Lines, branches
     - 100%, 100%
     - 100%, 100%
     - 99.8%, 99.4%
     - 99.8%, 99.4%
   * - Mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Cells added, moved, resized, removed
     -
     - 92, 92, 198, 25
     -
     - 0, 0, 0, 0
   * - Run time
     - 939 s
     - 777 s
     - 1,389 s
     - 1,333 s

Every check passed at every level except one goal. The locked limits hold
the slice's outline as ``die_area_um2`` at most 54,584, and the slice's die is
266.004 x 205.2 um, which sign-off reads as 54,584.0208 um2::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 54584 (at most 54584)

The width is a whole number of 0.054 um sites (4,926), fixed at RTL freeze;
the limit's figure takes it as 266.0 um. The outline may not change after
freeze, so the item is listed in ``signoff/pending`` with that reason, and
both slices read SIGNOFF OPEN. Each top's ``levels`` check then reads its
slice's OPEN and leaves the top open too::

    OPEN  levels       0 of 1 items passed, 0 s
            fail lrm_slice: build/signoff/lrm_slice/report.json says OPEN [open: listed at the block's level]

The ECO slice's ``frozen`` check found no change to ports, pins, pin order,
outline or clock tree. Its first whole run failed ``clocks`` on the new flops'
clock pins (81.7 ps of slew against 60 ps at TT), because the patch had put
them at the mean of their loads, some 45 um from the valid bit that shares their leaf. They now
start on the pending insert's valid bit, and the run above passed ``clocks``
with the ECO at 184 cells added or moved. Before that, ``parasitics`` read
seven nets of the new flops as partly extracted: the flops had been created
with unescaped brackets in their names, which the DEF then read as bus bits.

The ECO top's first whole run stopped its ``frozen`` check with
``error run: frozen.start is the final layout itself``: the ECO top's DEF is
the base's, byte for byte. Its frozen start is now the base top's routed
netlist, which judges ports, netlist, clock tree and logic, and passed.

Own checks, base revision, on the outputs of these runs: utilization 55.64%,
channels 11.952 um, SLVT 23.84% top and 4.29% block, scan through all 48
chains, the four-state reset, flat timing (setup +3.3 ps at SS, hold +7.0 ps
at FF in functional mode) and clock arrival (largest offset 14.8 ps) all
pass. The same checks pass on the ECO revision: all 48 chains (one chain
of each slice is 956 flops long), flat timing at +3.3 ps of setup and
+7.0 ps of hold, and clock arrival with its largest offset at 14.9 ps.

``make signoff`` on a fresh clone for release 1.0 was not part of these runs.
It is recorded in the run record *Release 1.0 sign-off from a fresh clone*.
