Top first mutant run
====================

``signoff run signoff/lrm_top.toml --only mutants`` on commit 62fe853 took
395 s and passed both bars. Of 30 mutants drawn over all modules, 26 were
caught (bar 26), and of 20 more in control logic, 16 (bar 14). Another 18
were set aside by the command's rule (idle SRAM pins, unused reads, scan
mode) and redrawn.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - What it changes
   * - 0
     - ``lrm_verify``, backward reach
     - the sign test of the margin against the delay line
   * - 22
     - slice 3, bank 2, SRAM write data bit 104
     - a tag bit of entry 1 stuck at 1
   * - 26
     - slice 0, hit select
     - one bank's hit never seen by the lane vector
   * - 31
     - slice 2, raw bucket bit 15
     - a location bit of the kept entry inverted
   * - 101
     - ``lrm_candidate``, fold decision
     - folding never happens
   * - 102
     - ``lrm_verify``, lag limit
     - the lag test's sign bit inverted
   * - 104
     - slice 2, bank 1, probe grant
     - the insert's own bank no longer excluded
   * - 105
     - slice 2, bank 6, lookup
     - every lookup treated as an insert

Four survivors sit in one bank of one slice. The bench reaches too few
buckets with two live entries and too few probes near an insert in each
bank, so the next bench builds windows with chosen index fields and
exercises every bank. Folding is allowed but never required by the bench
today, so a run with a slow input, where the engine is caught up and a fold
is certain, is added.
